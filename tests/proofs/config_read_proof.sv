module config_read_proof (
  input  logic clk_mac,
  input  logic clk_core,
  input  logic rst_mac_n,
  input  logic rst_core_n,
  input  logic pb_valid,
  input  logic pb_sop,
  input  logic pb_eop,
  input  logic [2:0] pb_port,
  input  logic [13:0] pb_len,
  input  logic [255:0] pb_data,
  input  logic res_ready,
  input  logic [15:0] scan_in
);

  logic res_valid;
  logic [15:0] res_data;
  logic res_cfg;
  logic [15:0] scan_out;

  hosho_ipp dut (
    .clk_mac(clk_mac),
    .clk_core(clk_core),
    .rst_mac_n(rst_mac_n),
    .rst_core_n(rst_core_n),
    .pb_valid(pb_valid),
    .pb_sop(pb_sop),
    .pb_eop(pb_eop),
    .pb_port(pb_port),
    .pb_len(pb_len),
    .pb_data(pb_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_cfg(res_cfg),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // MUTATED ANSWER REGISTER
  // The mutant differs from the design in this register alone: it loads the
  // slice in every cycle except the one with config_read. It is read only as
  // the answer in CONFIG_READ, so equal answers there give equal ports.
  logic [15:0] mutant_read_data;

  always_ff @(posedge clk_core)
    if (!dut.u_dispatch.config_read)
      mutant_read_data <= dut.u_config.read_slice;

  // CHECKS START AT THE FIRST CORE RESET
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core)
    if (dut.core_rst)
      reset_seen <= 1'b1;

  // TICKETS IN FLIGHT
  logic [5:0] in_flight;
  logic [5:0] lane_held [3];

  assign lane_held[0] = 6'(dut.g_lane[0].u_lane.walk_a.walking | dut.g_lane[0].u_lane.walk_a.waiting)
                      + 6'(dut.g_lane[0].u_lane.walk_b.walking | dut.g_lane[0].u_lane.walk_b.waiting)
                      + 6'(dut.g_lane[0].u_lane.walk_c.walking | dut.g_lane[0].u_lane.walk_c.waiting)
                      + 6'(dut.g_lane[0].u_lane.head_valid) + 6'(dut.g_lane[0].u_lane.tail_valid);
  assign lane_held[1] = 6'(dut.g_lane[1].u_lane.walk_a.walking | dut.g_lane[1].u_lane.walk_a.waiting)
                      + 6'(dut.g_lane[1].u_lane.walk_b.walking | dut.g_lane[1].u_lane.walk_b.waiting)
                      + 6'(dut.g_lane[1].u_lane.walk_c.walking | dut.g_lane[1].u_lane.walk_c.waiting)
                      + 6'(dut.g_lane[1].u_lane.head_valid) + 6'(dut.g_lane[1].u_lane.tail_valid);
  assign lane_held[2] = 6'(dut.g_lane[2].u_lane.walk_a.walking | dut.g_lane[2].u_lane.walk_a.waiting)
                      + 6'(dut.g_lane[2].u_lane.walk_b.walking | dut.g_lane[2].u_lane.walk_b.waiting)
                      + 6'(dut.g_lane[2].u_lane.walk_c.walking | dut.g_lane[2].u_lane.walk_c.waiting)
                      + 6'(dut.g_lane[2].u_lane.head_valid) + 6'(dut.g_lane[2].u_lane.tail_valid);

  assign in_flight = lane_held[0] + lane_held[1] + lane_held[2]
                   + 6'(dut.u_classifier.match_valid) + 6'(dut.u_dispatch.done_valid)
                   + 6'(dut.u_dispatch.read_pending) + 6'(dut.u_dispatch.skid_valid)
                   + 6'(dut.u_dispatch.header_held)
                   + (dut.u_dispatch.backlog_tail - dut.u_dispatch.backlog_head);

  // PROPERTIES
  logic [1:0] state;
  logic answer_read;

  assign state = dut.u_dispatch.config_state;
  assign answer_read = dut.u_dispatch.packet_accepted & ~dut.u_dispatch.packet_write & ~dut.u_dispatch.packet_graph;

  always_comb begin
    if (reset_seen && !dut.core_rst) begin
      assert (dut.u_sequencer.outstanding == in_flight);
      assert (!dut.u_dispatch.skid_valid || dut.u_dispatch.header_held);
      assert (!(dut.u_dispatch.read_pending && dut.u_dispatch.skid_valid));
      assert (state == 2'd0 || dut.u_dispatch.lost_remaining == '0);
      assert (state < 2'd2 || (dut.u_dispatch.header_held && dut.u_dispatch.header_config));
      assert (state != 2'd2 || !answer_read || mutant_read_data == dut.u_config.read_slice);
      assert (state != 2'd3 || dut.u_dispatch.packet_graph || mutant_read_data == dut.u_config.config_read_data);
    end
  end

endmodule
