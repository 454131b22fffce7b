// Two-clock 64 x 64 register file on the ASAP7 fakeregfile macro.
module ipp_regfile_2clk (
  input  logic test_enable,

  input  logic write_clk,
  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data,

  input  logic read_clk,
  input  logic read_enable,
  input  logic [5:0] read_address,
  output logic [63:0] read_data
);

  // CLOCK GATES
  // The macro draws its clock-pin energy on every edge, accessed or not, so
  // each port is clocked only in a cycle that writes or reads. Read data
  // is valid until the next read.
  logic write_gated_clk;
  logic read_gated_clk;

  ipp_clock_gate u_write_gate (
    .clk(write_clk),
    .enable(write_enable),
    .test_enable(test_enable),
    .gated_clk(write_gated_clk)
  );

  ipp_clock_gate u_read_gate (
    .clk(read_clk),
    .enable(read_enable),
    .test_enable(test_enable),
    .gated_clk(read_gated_clk)
  );

  // MACRO
  // A set mask bit lets its data bit through, like the active-high enables
  // beside it, so the mask is tied high and every write covers the whole word.
  fakeregfile_64x64 u_macro (
    .rclk(read_gated_clk),
    .wclk(write_gated_clk),
    .rdata_out(read_data),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
