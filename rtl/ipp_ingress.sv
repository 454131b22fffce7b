// MAC-side ingress: capture, header FIFO and descriptor queue.
module ipp_ingress (
  input  logic clk_mac,
  input  logic clk_core,
  input  logic mac_side_rst,
  input  logic queue_read_rst,
  input  logic core_rst,
  input  logic scan_en,

  input  logic pb_valid,
  input  logic pb_sop,
  input  logic pb_eop,
  input  logic [2:0] pb_port,
  input  logic [13:0] pb_len,
  input  logic [255:0] pb_data,

  output logic desc_valid,
  output ipp_pkg::descriptor_t desc_data,
  input  logic desc_pop,

  output logic header_valid,
  input  logic header_read,
  output logic [511:0] header_data
);

  logic fifo_write;
  logic fifo_full;
  logic [511:0] fifo_data;
  logic queue_write;
  logic queue_full;
  ipp_pkg::descriptor_t queue_data;
  logic header_dispatch;

  assign header_dispatch = desc_pop & desc_data.has_header;

  ipp_capture u_capture (
    .clk(clk_mac),
    .rst(mac_side_rst),
    .scan_en(scan_en),
    .pb_valid(pb_valid),
    .pb_sop(pb_sop),
    .pb_eop(pb_eop),
    .pb_port(pb_port),
    .pb_len(pb_len),
    .pb_data(pb_data),
    .fifo_full(fifo_full),
    .queue_full(queue_full),
    .fifo_write(fifo_write),
    .fifo_data(fifo_data),
    .queue_write(queue_write),
    .queue_data(queue_data)
  );

  ipp_header_fifo u_header_fifo (
    .scan_en(scan_en),
    .write_clk(clk_mac),
    .write_rst(mac_side_rst),
    .write_enable(fifo_write),
    .write_data(fifo_data),
    .full(fifo_full),
    .read_clk(clk_core),
    .read_rst(queue_read_rst),
    .pointer_rst(core_rst),
    .dispatch(header_dispatch),
    .read_enable(header_read),
    .valid(header_valid),
    .read_data(header_data)
  );

  ipp_desc_queue u_desc_queue (
    .scan_en(scan_en),
    .write_clk(clk_mac),
    .write_rst(mac_side_rst),
    .write_enable(queue_write),
    .write_data(queue_data),
    .full(queue_full),
    .read_clk(clk_core),
    .read_rst(queue_read_rst),
    .read_enable(desc_pop),
    .valid(desc_valid),
    .read_data(desc_data)
  );

endmodule
