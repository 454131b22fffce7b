// Graph memory of one lane, 64 states of 256 bits.
module ipp_sram_graph (
  input  logic clk,
  input  logic test_enable,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [5:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // CLOCK GATE
  // The macro is clocked only in a cycle that reads or writes it. Read data
  // is valid until the next access.
  logic gated_clk;

  ipp_clock_gate u_gate (
    .clk(clk),
    .enable(chip_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // MACRO
  fakeram7_64x256 u_macro (
    .clk(gated_clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
