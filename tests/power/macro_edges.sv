module macro_edges;

  longint fifo_write_edges [8] = '{default: 0};
  longint fifo_read_edges [8] = '{default: 0};
  longint graph_edges [3] = '{default: 0};

  // EDGE COUNTERS
  for (genvar slice = 0; slice < 8; slice++) begin : g_fifo
    always @(posedge hosho_ipp_tb.dut.u_ingress.u_header_fifo.g_slice[slice].u_regfile.u_macro.wclk)
      if (hosho_ipp_tb.macro_edges_on)
        fifo_write_edges[slice]++;

    always @(posedge hosho_ipp_tb.dut.u_ingress.u_header_fifo.g_slice[slice].u_regfile.u_macro.rclk)
      if (hosho_ipp_tb.macro_edges_on)
        fifo_read_edges[slice]++;
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_graph
    always @(posedge hosho_ipp_tb.dut.g_lane[lane].u_lane.u_graph.u_macro.clk)
      if (hosho_ipp_tb.macro_edges_on)
        graph_edges[lane]++;
  end

  function automatic string per_frame(longint edges [], int frames);
    string text;
    text = "";
    foreach (edges[i])
      text = {text, $sformatf(" %0.2f", real'(edges[i]) / real'(frames))};
    return text;
  endfunction

  // REPORT
  // Every frame of the window is a header written to the FIFO, because the
  // workload forbids defaults there.
  always @(negedge hosho_ipp_tb.macro_edges_on) begin
    int frames;
    longint graph_total;
    frames = hosho_ipp_tb.traffic_frames;
    graph_total = 0;
    foreach (graph_edges[lane])
      graph_total += graph_edges[lane];
    $display("macro clock edges per frame over %0d frames: FIFO wclk%s, FIFO rclk%s, graph clk%s (%0.2f over all lanes)",
             frames, per_frame(fifo_write_edges, frames), per_frame(fifo_read_edges, frames),
             per_frame(graph_edges, frames), real'(graph_total) / real'(frames));
  end

endmodule
