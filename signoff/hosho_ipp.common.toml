# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN AND SHIFT BUDGETS
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "pb_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "res_ready"
modes = ["shift"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.55]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_header_fifo.write_gray", "u_ingress.u_header_fifo.read_gray",
        "u_ingress.u_header_fifo.dispatch_gray",
        "u_ingress.u_desc_queue.write_gray", "u_ingress.u_desc_queue.read_gray"]
reason = "Gray pointers of the header FIFO and the descriptor queue, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_header_fifo.write_binary[6]", "u_ingress.u_desc_queue.write_binary[7]"]
reason = "top bit of each Gray write pointer, which synthesis merges with the equal top bit of the binary count"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_desc_queue.entries"]
reason = "descriptor queue entries, read on clk_core only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mac_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-stage reset synchronizer in both clock domains"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into 16 chains after placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every reset and clock gate is already controlled through scan flops and scan_en, so the design has no test-only logic for test_mode to steer"
