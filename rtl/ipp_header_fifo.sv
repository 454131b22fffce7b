// Header FIFO across clk_mac and clk_core, eight register files wide.
module ipp_header_fifo
  import ipp_pkg::*;
(
  input  logic scan_en,

  input  logic write_clk,
  input  logic write_rst,
  input  logic write_enable,
  input  logic [511:0] write_data,
  output logic full,

  input  logic read_clk,
  input  logic read_rst,
  input  logic pointer_rst,             // core reset alone
  input  logic dispatch,
  input  logic read_enable,
  output logic valid,
  output logic [511:0] read_data
);

  // WRITE POINTER
  logic [6:0] write_binary;
  logic [6:0] write_gray;
  logic [6:0] write_next;
  logic [6:0] read_gray;
  logic [6:0] read_gray_synced;
  logic [6:0] dispatch_gray;
  logic [6:0] dispatch_gray_synced;
  logic [6:0] dispatch_binary_synced;

  assign write_next = write_binary + 7'd1;

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++)
      dispatch_binary_synced[bit_index] = ^(dispatch_gray_synced >> bit_index);
  end

  // A reset puts the write pointer just past the headers of dispatched
  // frames, which are kept, and drops the headers behind them. The Gray copy
  // advances at the write edge itself, not one cycle later, to keep the
  // header latency within its budget.
  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_binary <= dispatch_binary_synced;
      write_gray <= dispatch_gray_synced;
    end else if (write_enable) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  ipp_sync #(.WIDTH(7)) u_read_pointer_sync (
    .clk(write_clk),
    .async_in(read_gray),
    .sync_out(read_gray_synced)
  );

  ipp_sync #(.WIDTH(7)) u_dispatch_pointer_sync (
    .clk(write_clk),
    .async_in(dispatch_gray),
    .sync_out(dispatch_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[6:5], read_gray_synced[4:0]};

  // READ AND DISPATCH POINTERS
  // A MAC reset alone leaves both, so that the headers of dispatched frames
  // are still read after it.
  logic [6:0] read_binary;
  logic [6:0] read_next;
  logic [6:0] dispatch_binary;
  logic [6:0] dispatch_next;
  logic [6:0] write_gray_synced;

  assign read_next = read_binary + 7'd1;
  assign dispatch_next = dispatch_binary + 7'd1;

  always_ff @(posedge read_clk) begin
    if (pointer_rst) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (pointer_rst) begin
      dispatch_binary <= '0;
      dispatch_gray <= '0;
    end else if (dispatch) begin
      dispatch_binary <= dispatch_next;
      dispatch_gray <= dispatch_next ^ (dispatch_next >> 1);
    end
  end

  ipp_sync #(.WIDTH(7)) u_write_pointer_sync (
    .clk(read_clk),
    .async_in(write_gray),
    .sync_out(write_gray_synced)
  );

  assign valid = ~read_rst & (write_gray_synced != read_gray);

  // STORAGE
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    ipp_regfile_2clk u_regfile (
      .test_enable(scan_en),
      .write_clk(write_clk),
      .write_enable(write_enable),
      .write_address(write_binary[5:0]),
      .write_data(write_data[64*slice +: 64]),
      .read_clk(read_clk),
      .read_enable(read_enable),
      .read_address(read_binary[5:0]),
      .read_data(read_data[64*slice +: 64])
    );
  end

endmodule
