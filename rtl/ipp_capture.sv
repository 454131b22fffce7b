// Port bus capture that turns the first two beats of each frame into a header and a descriptor.
module ipp_capture
  import ipp_pkg::*;
(
  input  logic clk,                   // clk_mac
  input  logic rst,                   // mac_side_rst
  input  logic scan_en,

  input  logic pb_valid,
  input  logic pb_sop,
  input  logic pb_eop,
  input  logic [2:0] pb_port,
  input  logic [13:0] pb_len,
  input  logic [255:0] pb_data,

  input  logic fifo_full,
  input  logic queue_full,
  output logic fifo_write,
  output logic [511:0] fifo_data,
  output logic queue_write,
  output descriptor_t queue_data
);

  // PIN FLOPS
  logic pin_valid;
  logic pin_sop;
  logic pin_eop;
  logic [2:0] pin_port;
  logic [13:0] pin_len;
  logic [255:0] pin_data;

  // These flops have no reset, because the beat sampled at the edge that ends
  // the reset must still be taken.
  always_ff @(posedge clk) begin
    pin_valid <= pb_valid;
    pin_sop <= pb_sop;
    pin_eop <= pb_eop;
    pin_port <= pb_port;
    pin_len <= pb_len;
    pin_data <= pb_data;
  end

  // BEAT DECODE
  logic take;
  logic stage;
  logic complete;
  logic [PORTS-1:0] holding;             // beat 0 staged, beat 1 awaited

  // Beats are dropped in reset, because the core side can still be reading for
  // a cycle after the MAC side enters it, and a write at the cleared pointer
  // could overwrite the header that it reads.
  assign take = pin_valid & ~rst;
  assign stage = take & pin_sop & ~pin_eop;
  assign complete = take & (pin_sop ? pin_eop : holding[pin_port]);

  always_ff @(posedge clk) begin
    if (rst)
      holding <= '0;
    else if (take)
      holding[pin_port] <= pin_sop & ~pin_eop;
  end

  // BYTES PAST THE LENGTH
  logic [PORTS-1:0][13:0] staged_length;
  logic [13:0] held_length;
  logic [255:0] beat0_data;
  logic [255:0] beat1_data;

  assign held_length = staged_length[pin_port];

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      beat0_data[8*index +: 8] = (pin_len > 14'(index)) ? pin_data[8*index +: 8] : 8'h00;
      beat1_data[8*index +: 8] = (held_length > 14'(index + 32)) ? pin_data[8*index +: 8] : 8'h00;
    end
  end

  // CONFIGURATION PACKET
  logic beat0_config;
  logic [7:0] opcode;

  assign opcode = beat0_data[8*14 +: 8];
  assign beat0_config = (beat0_data[8*12 +: 8] == CONFIG_ETHERTYPE_HIGH)
                      & (beat0_data[8*13 +: 8] == CONFIG_ETHERTYPE_LOW)
                      & ((opcode == OPCODE_WRITE) | (opcode == OPCODE_READ));

  // BEAT 0 STAGING
  logic [PORTS-1:0][255:0] staged_data;
  logic [PORTS-1:0] staged_config;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic staging_clk;
    logic [255:0] data;
    logic [13:0] length;
    logic config_packet;

    ipp_clock_gate u_staging_gate (
      .clk(clk),
      .enable(stage & (pin_port == 3'(port))),
      .test_enable(scan_en),
      .gated_clk(staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      data <= beat0_data;
      length <= pin_len;
      config_packet <= beat0_config;
    end

    assign staged_data[port] = data;
    assign staged_length[port] = length;
    assign staged_config[port] = config_packet;
  end

  // HEADER ENTRY
  logic [13:0] frame_length;
  logic frame_config;

  assign frame_length = pin_sop ? pin_len : held_length;
  assign frame_config = pin_sop ? beat0_config : staged_config[pin_port];
  assign fifo_data[255:0] = pin_sop ? beat0_data : staged_data[pin_port];
  assign fifo_data[511:256] = pin_sop ? 256'd0 : beat1_data;

  // LOST FRAMES
  logic [31:0] lost_count;
  logic [17:0] lost_high;
  logic [13:0] lost_low;
  logic lost_frame;                      // a frame was lost at the last edge
  logic lost_waiting;
  logic lost_write;
  logic frame_lost;
  logic frame_queued;

  assign lost_high = lost_count[31:14];
  assign lost_low = lost_count[13:0];
  assign lost_waiting = lost_frame | (|lost_count);
  assign lost_write = lost_waiting & ~queue_full;

  // A frame that completes while lost frames wait, counted or not yet, is lost
  // as well, so that they keep their place ahead of it.
  assign frame_lost = complete & (queue_full | lost_waiting);
  assign frame_queued = complete & ~frame_lost;

  // LOST COUNT UPDATE
  // A lost frame joins the count one edge later, so the late completion reaches
  // one flop and not the 32-bit count. The count is added in two halves, and
  // both values of the upper half are prepared so that the carry of the lower
  // half only selects one. A full batch is taken off as 16384 less one.
  logic [13:0] low_after_write;
  logic [13:0] low_after_frame;
  logic low_carry_write;
  logic low_carry_frame;
  logic lost_full_batch;                 // count with lost_frame is 16383 or more
  logic [13:0] batch_waiting;
  logic [13:0] batch_completing;
  logic [13:0] lost_batch;
  logic [31:0] lost_after_write;
  logic [31:0] lost_count_next;

  assign {low_carry_write, low_after_write} = {1'b0, lost_low} + (lost_frame ? 15'd2 : 15'd1);
  assign {low_carry_frame, low_after_frame} = {1'b0, lost_low} + 15'd1;
  assign lost_full_batch = (|lost_high) | low_carry_write;

  // Short of a full batch, the descriptor also takes the frame lost at the last
  // edge and a frame that completes in the write cycle, and the count clears.
  // Otherwise a completion on every cycle keeps the episode going for ever.
  // Both sums come from flops, so the completion only selects one.
  assign batch_waiting = lost_full_batch ? 14'h3FFF : lost_frame ? low_after_frame : lost_low;
  assign batch_completing = lost_full_batch ? 14'h3FFF : low_after_write;
  assign lost_batch = complete ? batch_completing : batch_waiting;

  assign lost_after_write = lost_full_batch ? {low_carry_write ? lost_high : lost_high - 18'd1, low_after_write}
                                            : 32'd0;

  always_comb begin
    if (lost_write)
      lost_count_next = lost_after_write;
    else if (lost_frame & ~&lost_count)
      lost_count_next = {low_carry_frame ? lost_high + 18'd1 : lost_high, low_after_frame};
    else
      lost_count_next = lost_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_count <= '0;
      lost_frame <= 1'b0;
    end else begin
      lost_count <= lost_count_next;
      lost_frame <= complete & (queue_full | lost_full_batch);
    end
  end

  // WRITES
  descriptor_t frame_descriptor;
  descriptor_t lost_descriptor;

  assign frame_descriptor.kind = frame_config ? KIND_CONFIG : KIND_DATA;
  assign frame_descriptor.has_header = ~fifo_full;
  assign frame_descriptor.port = pin_port;
  assign frame_descriptor.length = frame_length;

  assign lost_descriptor.kind = KIND_LOST;
  assign lost_descriptor.has_header = 1'b0;
  assign lost_descriptor.port = 3'd0;
  assign lost_descriptor.length = lost_batch;

  assign fifo_write = frame_queued & ~fifo_full;
  assign queue_write = lost_write | frame_queued;
  assign queue_data = lost_write ? lost_descriptor : frame_descriptor;

endmodule
