// Ingress priority pre-parser for one 8-port group.
module hosho_ipp
  import ipp_pkg::*;
#(
  parameter int LANES = 3
) (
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

  output logic res_valid,
  input  logic res_ready,
  output logic [15:0] res_data,
  output logic res_cfg,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched after placement, which rewires these ports.
  assign scan_out = '0;

  // RESETS
  logic mac_rst_own;
  logic core_rst_in_mac;
  logic core_rst_own;
  logic mac_rst_in_core;
  logic mac_side_rst;
  logic queue_read_rst;
  logic core_rst;

  ipp_reset_sync u_mac_rst_own (
    .clk(clk_mac),
    .rst_n(rst_mac_n),
    .rst(mac_rst_own)
  );

  ipp_reset_sync u_core_rst_in_mac (
    .clk(clk_mac),
    .rst_n(rst_core_n),
    .rst(core_rst_in_mac)
  );

  ipp_reset_sync u_core_rst_own (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .rst(core_rst_own)
  );

  ipp_reset_sync u_mac_rst_in_core (
    .clk(clk_core),
    .rst_n(rst_mac_n),
    .rst(mac_rst_in_core)
  );

  assign mac_side_rst = mac_rst_own | core_rst_in_mac;
  assign queue_read_rst = core_rst_own | mac_rst_in_core;
  assign core_rst = core_rst_own;

  // INGRESS
  logic desc_valid;
  descriptor_t desc_data;
  logic desc_pop;
  logic header_valid;
  logic header_read;
  logic [511:0] header_data;

  ipp_ingress u_ingress (
    .clk_mac(clk_mac),
    .clk_core(clk_core),
    .mac_side_rst(mac_side_rst),
    .queue_read_rst(queue_read_rst),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .pb_valid(pb_valid),
    .pb_sop(pb_sop),
    .pb_eop(pb_eop),
    .pb_port(pb_port),
    .pb_len(pb_len),
    .pb_data(pb_data),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_pop(desc_pop),
    .header_valid(header_valid),
    .header_read(header_read),
    .header_data(header_data)
  );

  // DISPATCH
  logic alloc;
  logic alloc_ready;
  logic [4:0] alloc_ticket;
  logic [5:0] outstanding;
  logic dispatch_done;
  logic [4:0] dispatch_ticket;
  logic [15:0] dispatch_word;
  logic dispatch_cfg;
  logic dispatch_rejected;

  logic [LANES-1:0] start_ready;
  logic [LANES-1:0] start_valid;
  logic [4:0] start_ticket;
  logic [2:0] start_port;
  logic [511:0] header;
  logic [LANES-1:0] lane_busy;

  logic graph_write;
  logic graph_read;
  logic [5:0] graph_state;
  logic [3:0] graph_slice;
  logic [LANES-1:0] graph_read_done;
  logic [LANES-1:0][15:0] graph_read_data;

  logic parse_enable;
  logic [RULES-1:0][47:0] rule_value;
  logic [RULES-1:0][47:0] rule_mask;
  logic [RULES-1:0][2:0] rule_priority;
  logic [RULES-1:0][1:0] rule_drop_class;
  logic [RULES-1:0] rule_valid;
  logic [PORTS-1:0][2:0] default_priority;
  logic [PORTS-1:0][1:0] default_drop_class;
  logic config_write;
  logic config_read;
  logic [2:0] config_target;
  logic [3:0] config_index;
  logic [7:0] config_slice;
  logic [101:0] config_data;
  logic [15:0] config_read_data;

  ipp_dispatch #(
    .LANES(LANES)
  ) u_dispatch (
    .clk(clk_core),
    .rst(core_rst),
    .queue_read_rst(queue_read_rst),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_pop(desc_pop),
    .header_valid(header_valid),
    .header_read(header_read),
    .header_data(header_data),
    .alloc_ready(alloc_ready),
    .alloc_ticket(alloc_ticket),
    .outstanding(outstanding),
    .alloc(alloc),
    .done_valid(dispatch_done),
    .done_ticket(dispatch_ticket),
    .done_word(dispatch_word),
    .done_cfg(dispatch_cfg),
    .done_rejected(dispatch_rejected),
    .start_ready(start_ready),
    .start_valid(start_valid),
    .start_ticket(start_ticket),
    .start_port(start_port),
    .header(header),
    .lane_busy(lane_busy),
    .graph_write(graph_write),
    .graph_read(graph_read),
    .graph_state(graph_state),
    .graph_slice(graph_slice),
    .graph_read_done(graph_read_done[0]),
    .graph_read_data(graph_read_data[0]),
    .parse_enable(parse_enable),
    .default_priority(default_priority),
    .default_drop_class(default_drop_class),
    .config_write(config_write),
    .config_read(config_read),
    .config_target(config_target),
    .config_index(config_index),
    .config_slice(config_slice),
    .config_data(config_data),
    .config_read_data(config_read_data)
  );

  // PARSE LANES
  // Graph writes go to every lane, and reads are answered by lane 0 alone.
  logic [LANES-1:0] result_valid;
  logic [LANES-1:0] result_ready;
  logic [LANES-1:0][4:0] result_ticket;
  logic [LANES-1:0][2:0] result_port;
  logic [LANES-1:0][1:0] result_status;
  logic [LANES-1:0][47:0] result_key;
  logic [LANES-1:0] lane_graph_read;

  assign lane_graph_read = LANES'(graph_read);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ipp_lane u_lane (
      .clk(clk_core),
      .rst(core_rst),
      .scan_en(scan_en),
      .start_ready(start_ready[lane]),
      .start_valid(start_valid[lane]),
      .start_ticket(start_ticket),
      .start_port(start_port),
      .header(header),
      .graph_write(graph_write),
      .graph_read(lane_graph_read[lane]),
      .graph_state(graph_state),
      .graph_slice(graph_slice),
      .graph_read_done(graph_read_done[lane]),
      .graph_read_data(graph_read_data[lane]),
      .result_valid(result_valid[lane]),
      .result_ready(result_ready[lane]),
      .result_ticket(result_ticket[lane]),
      .result_port(result_port[lane]),
      .result_status(result_status[lane]),
      .result_key(result_key[lane]),
      .busy(lane_busy[lane])
    );
  end

  // CLASSIFIER
  logic classifier_done;
  logic [4:0] classifier_ticket;
  logic [15:0] classifier_word;

  ipp_classifier #(
    .LANES(LANES)
  ) u_classifier (
    .clk(clk_core),
    .rst(core_rst),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_ticket(result_ticket),
    .result_port(result_port),
    .result_status(result_status),
    .result_key(result_key),
    .rule_value(rule_value),
    .rule_mask(rule_mask),
    .rule_priority(rule_priority),
    .rule_drop_class(rule_drop_class),
    .rule_valid(rule_valid),
    .default_priority(default_priority),
    .default_drop_class(default_drop_class),
    .done_valid(classifier_done),
    .done_ticket(classifier_ticket),
    .done_word(classifier_word)
  );

  // SEQUENCER
  ipp_sequencer u_sequencer (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .alloc(alloc),
    .alloc_ready(alloc_ready),
    .alloc_ticket(alloc_ticket),
    .outstanding(outstanding),
    .classifier_done(classifier_done),
    .classifier_ticket(classifier_ticket),
    .classifier_word(classifier_word),
    .dispatch_done(dispatch_done),
    .dispatch_ticket(dispatch_ticket),
    .dispatch_word(dispatch_word),
    .dispatch_cfg(dispatch_cfg),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_cfg(res_cfg),
    .res_ready(res_ready)
  );

  // CONFIGURATION
  ipp_config u_config (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .config_write(config_write),
    .config_read(config_read),
    .config_target(config_target),
    .config_index(config_index),
    .config_slice(config_slice),
    .config_data(config_data),
    .config_read_data(config_read_data),
    .parse_enable(parse_enable),
    .rule_value(rule_value),
    .rule_mask(rule_mask),
    .rule_priority(rule_priority),
    .rule_drop_class(rule_drop_class),
    .rule_valid(rule_valid),
    .default_priority(default_priority),
    .default_drop_class(default_drop_class),
    .dispatch_done(dispatch_done),
    .dispatch_source(dispatch_word[11:9]),
    .dispatch_cfg(dispatch_cfg),
    .dispatch_rejected(dispatch_rejected),
    .classifier_done(classifier_done),
    .classifier_source(classifier_word[11:9])
  );

endmodule
