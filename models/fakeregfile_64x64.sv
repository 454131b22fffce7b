// Behavioural model of the 64 x 64 two-clock register file, for simulation only.
module fakeregfile_64x64 (
  input  logic rclk,
  input  logic wclk,
  output logic [63:0] rdata_out,
  input  logic wen_in,
  input  logic ren_in,
  input  logic [5:0] raddr_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // WRITE
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // READ
  // An edge without the read enable leaves the output unknown, as in the
  // kit's own model, so no consumer can rely on data held across it.
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= 'x;
  end

endmodule
