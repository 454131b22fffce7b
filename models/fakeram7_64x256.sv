// Simulation model of the 64 x 256 single-port graph macro.
module fakeram7_64x256 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [5:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // A write replaces the whole word and leaves the read port holding. An
  // edge without the chip enable leaves the output unknown.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
    if (!ce_in) begin
      rd_out <= 'x;
    end
  end

endmodule
