(* blackbox *)
module fakeram7_64x256 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [5:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);
endmodule

(* blackbox *)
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
endmodule
