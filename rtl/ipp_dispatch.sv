// Descriptor pop, ticket allocation, header hand-off and configuration packets.
module ipp_dispatch
  import ipp_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic clk,
  input  logic rst,
  input  logic queue_read_rst,
  input  logic scan_en,

  input  logic desc_valid,
  input  descriptor_t desc_data,
  output logic desc_pop,

  input  logic header_valid,
  output logic header_read,
  input  logic [511:0] header_data,

  input  logic alloc_ready,
  input  logic [4:0] alloc_ticket,
  input  logic [5:0] outstanding,
  output logic alloc,

  output logic done_valid,
  output logic [4:0] done_ticket,
  output logic [15:0] done_word,
  output logic done_cfg,
  output logic done_rejected,

  input  logic [LANES-1:0] start_ready,
  output logic [LANES-1:0] start_valid,
  output logic [4:0] start_ticket,
  output logic [2:0] start_port,
  output logic [511:0] header,
  input  logic [LANES-1:0] lane_busy,

  output logic graph_write,
  output logic graph_read,
  output logic [5:0] graph_state,
  output logic [3:0] graph_slice,
  input  logic graph_read_done,
  input  logic [15:0] graph_read_data,

  input  logic parse_enable,
  input  logic [PORTS-1:0][2:0] default_priority,
  input  logic [PORTS-1:0][1:0] default_drop_class,
  output logic config_write,
  output logic config_read,
  output logic [2:0] config_target,
  output logic [3:0] config_index,
  output logic [7:0] config_slice,
  output logic [101:0] config_data,
  input  logic [15:0] config_read_data
);

  typedef enum logic [1:0] {
    CONFIG_IDLE,
    CONFIG_DRAIN,
    CONFIG_EXECUTE,
    CONFIG_READ
  } config_state_t;

  config_state_t config_state;
  logic [13:0] lost_remaining;
  logic lost_run;
  logic normal;

  assign lost_run = |lost_remaining;
  assign normal = (config_state == CONFIG_IDLE) & ~lost_run;

  // HEADER PATH STATE
  // A header read is kept in flight (read_pending), then held in the skid
  // register or the header register that is broadcast to the lanes.
  logic read_pending;
  logic [4:0] read_ticket;
  logic [2:0] read_port;
  logic read_config;

  logic skid_valid;
  logic [511:0] skid_header;
  logic [4:0] skid_ticket;
  logic [2:0] skid_port;
  logic skid_config;

  logic header_held;
  logic [4:0] header_ticket;
  logic [2:0] header_port;
  logic header_config;

  // LANE GRANT
  logic offer;
  logic [LANES-1:0] priority_mask;      // lanes after the last one granted
  logic [LANES-1:0] masked_ready;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] after_grant;
  logic granted;

  assign offer = header_held & ~header_config;
  assign masked_ready = start_ready & priority_mask;
  assign candidates = (|masked_ready) ? masked_ready : start_ready;

  always_comb begin
    start_valid = '0;
    granted = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (offer & candidates[lane] & ~granted) begin
        start_valid[lane] = 1'b1;
        granted = 1'b1;
      end
    end
  end

  always_comb begin
    after_grant = '0;
    for (int lane = 1; lane < LANES; lane++)
      after_grant[lane] = after_grant[lane-1] | start_valid[lane-1];
  end

  always_ff @(posedge clk) begin
    if (rst)
      priority_mask <= '0;
    else if (granted)
      priority_mask <= after_grant;
  end

  assign start_ticket = header_ticket;
  assign start_port = header_port;

  // DESCRIPTOR POP
  logic desc_config;
  logic desc_lost;
  logic desc_keep;
  logic two_pending;
  logic read_room;
  logic backlog;
  logic pop_ready;
  logic pop_keep;
  logic pop_lost;
  logic direct_read;
  logic backlog_read;
  logic backlog_push;
  logic lost_alloc;

  assign desc_config = desc_data.kind == KIND_CONFIG;
  assign desc_lost = desc_data.kind == KIND_LOST;
  assign desc_keep = desc_data.has_header & (desc_config | parse_enable);

  // Header and skid register give two places. The grant frees one in this
  // cycle, which is what lets a lane take a header every cycle.
  assign two_pending = header_held & (skid_valid | read_pending);
  assign read_room = ~two_pending | granted;

  // A frame takes its ticket whether or not its header can be read. A header
  // that finds no place, or older headers still in the FIFO, waits there and
  // the frame joins the backlog.
  assign pop_ready = normal & desc_valid & alloc_ready;
  assign desc_pop = pop_ready & (~desc_data.has_header | header_valid);
  assign pop_keep = desc_pop & desc_keep;
  assign pop_lost = desc_pop & desc_lost;
  assign direct_read = desc_pop & desc_data.has_header & ~backlog & (~desc_keep | read_room);
  assign backlog_read = backlog & read_room;
  assign backlog_push = pop_keep & (backlog | ~read_room);
  assign header_read = direct_read | backlog_read;
  assign lost_alloc = lost_run & alloc_ready;
  assign alloc = desc_pop | lost_alloc;

  // BACKLOG
  // Every frame in the backlog holds a ticket that is not complete, so it
  // never has more than TICKETS entries. A frame that is not walked has its
  // header read at its own pop. That never meets a backlog, since
  // parse_enable changes only when a configuration packet executes, and the
  // backlog is then empty.
  logic [5:0] backlog_head;
  logic [5:0] backlog_tail;
  logic backlog_last;
  logic [TICKETS-1:0][4:0] backlog_ticket;
  logic [TICKETS-1:0][2:0] backlog_port;

  assign backlog = backlog_head != backlog_tail;
  assign backlog_last = backlog_tail == backlog_head + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      backlog_head <= '0;
      backlog_tail <= '0;
    end else begin
      if (backlog_read)
        backlog_head <= backlog_head + 6'd1;
      if (backlog_push)
        backlog_tail <= backlog_tail + 6'd1;
    end
  end

  // The tail entry is loaded whenever a pop is possible, so that its clock
  // gate does not wait for the header and room terms of the pop.
  for (genvar entry = 0; entry < TICKETS; entry++) begin : g_backlog
    logic entry_clock;

    ipp_clock_gate u_entry_gate (
      .clk(clk),
      .enable(pop_ready & (backlog_tail[4:0] == 5'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      backlog_ticket[entry] <= alloc_ticket;
      backlog_port[entry] <= desc_data.port;
    end
  end

  // LOST RUN
  // The first lost result takes the pop cycle and the rest follow one a cycle.
  logic [13:0] lost_count;

  assign lost_count = pop_lost ? desc_data.length : lost_remaining;

  always_ff @(posedge clk) begin
    if (queue_read_rst)
      lost_remaining <= '0;
    else if (pop_lost | lost_alloc)
      lost_remaining <= lost_count - 14'd1;
  end

  // HEADER PATH
  logic header_release;
  logic header_open;
  logic header_load;
  logic skid_load;
  logic header_clock;
  logic skid_clock;

  assign header_open = ~header_held | granted | header_release;
  assign header_load = header_open & (skid_valid | read_pending);
  assign skid_load = read_pending & (~header_open | skid_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      skid_valid <= 1'b0;
      header_held <= 1'b0;
    end else begin
      read_pending <= header_read & (backlog | desc_keep);
      skid_valid <= skid_load | (skid_valid & ~header_open);
      if (header_open)
        header_held <= skid_valid | read_pending;
    end
  end

  // A configuration packet stops the pops behind it, so while it waits in the
  // backlog it is the last entry.
  always_ff @(posedge clk) begin
    if (backlog_read) begin
      read_ticket <= backlog_ticket[backlog_head[4:0]];
      read_port <= backlog_port[backlog_head[4:0]];
      read_config <= backlog_last & (config_state == CONFIG_DRAIN);
    end else if (pop_keep) begin
      read_ticket <= alloc_ticket;
      read_port <= desc_data.port;
      read_config <= desc_config;
    end
  end

  ipp_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_header <= header_data;
    skid_ticket <= read_ticket;
    skid_port <= read_port;
    skid_config <= read_config;
  end

  ipp_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_load),
    .test_enable(scan_en),
    .gated_clk(header_clock)
  );

  always_ff @(posedge header_clock) begin
    if (skid_valid) begin
      header <= skid_header;
      header_ticket <= skid_ticket;
      header_port <= skid_port;
      header_config <= skid_config;
    end else begin
      header <= header_data;
      header_ticket <= read_ticket;
      header_port <= read_port;
      header_config <= read_config;
    end
  end

  // CONFIGURATION PACKET FIELDS
  logic [7:0] packet_opcode;
  logic [7:0] packet_target;
  logic [7:0] packet_index;
  logic [7:0] packet_slice;
  logic packet_write;
  logic packet_graph;
  logic packet_accepted;
  logic drained;

  assign packet_opcode = header[119:112];
  assign packet_target = header[127:120];
  assign packet_index = header[135:128];
  assign packet_slice = header[143:136];
  assign packet_write = packet_opcode == OPCODE_WRITE;
  assign packet_graph = packet_target == TARGET_GRAPH;

  always_comb begin
    case (packet_target)
      TARGET_GRAPH: packet_accepted = packet_index < 8'd64;
      TARGET_RULE: packet_accepted = packet_index < 8'd16;
      TARGET_PORT_DEFAULT: packet_accepted = packet_index < 8'd8;
      TARGET_CONTROL: packet_accepted = packet_index == 8'd0;
      TARGET_COUNTER: packet_accepted = (packet_index < 8'd4) & ~packet_write;
      default: packet_accepted = 1'b0;
    endcase
  end

  // Every older ticket is complete when only the packet's own is left.
  assign drained = header_held & header_config & (outstanding == 6'd1) & ~|lane_busy;

  // CONFIGURATION SEQUENCE
  logic executing;
  logic answer_ready;
  logic [15:0] answer;

  assign executing = (config_state == CONFIG_EXECUTE) & packet_accepted;
  assign graph_write = executing & packet_write & packet_graph;
  assign graph_read = executing & ~packet_write & packet_graph;
  assign config_write = executing & packet_write & ~packet_graph;
  assign config_read = executing & ~packet_write & ~packet_graph;
  assign graph_state = packet_index[5:0];
  assign graph_slice = packet_slice[3:0];
  assign config_target = packet_target[2:0];
  assign config_index = packet_index[3:0];
  assign config_slice = packet_slice;
  assign config_data = header[357:256];

  always_comb begin
    answer_ready = 1'b0;
    answer = config_read_data;
    case (config_state)
      CONFIG_EXECUTE: begin
        answer_ready = ~packet_accepted | packet_write;
        answer = packet_accepted ? ANSWER_WRITTEN : ANSWER_REJECTED;
      end
      CONFIG_READ: begin
        answer_ready = ~packet_graph | graph_read_done;
        if (packet_graph)
          answer = (packet_slice < 8'd16) ? graph_read_data : 16'd0;
      end
      default: ;
    endcase
  end

  assign header_release = answer_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_state <= CONFIG_IDLE;
    end else begin
      case (config_state)
        CONFIG_IDLE: begin
          if (pop_keep & desc_config)
            config_state <= CONFIG_DRAIN;
        end
        CONFIG_DRAIN: begin
          if (drained)
            config_state <= CONFIG_EXECUTE;
        end
        CONFIG_EXECUTE: begin
          if (answer_ready)
            config_state <= CONFIG_IDLE;
          else
            config_state <= CONFIG_READ;
        end
        default: begin
          if (answer_ready)
            config_state <= CONFIG_IDLE;
        end
      endcase
    end
  end

  // COMPLETIONS WITHOUT A WALK
  logic plain_done;
  logic [2:0] desc_source;
  logic [15:0] plain_word;

  assign plain_done = (desc_pop & ~desc_keep) | lost_alloc;
  assign desc_source = desc_data.has_header ? SOURCE_DISABLED : SOURCE_FIFO_FULL;

  always_comb begin
    plain_word = {1'b0, desc_data.port, desc_source, 4'd0, default_drop_class[desc_data.port], default_priority[desc_data.port]};
    if (lost_run | desc_lost)
      plain_word = {4'd0, SOURCE_LOST, 9'd0};
    else if (desc_config)
      plain_word = ANSWER_REJECTED;
  end

  always_ff @(posedge clk) begin
    if (rst)
      done_valid <= 1'b0;
    else
      done_valid <= plain_done | answer_ready;
  end

  always_ff @(posedge clk) begin
    if (answer_ready) begin
      done_ticket <= header_ticket;
      done_word <= answer;
      done_cfg <= 1'b1;
      done_rejected <= (config_state == CONFIG_EXECUTE) & ~packet_accepted;
    end else if (plain_done) begin
      done_ticket <= alloc_ticket;
      done_word <= plain_word;
      done_cfg <= desc_config & ~lost_run;
      done_rejected <= desc_config & ~lost_run;
    end
  end

endmodule
