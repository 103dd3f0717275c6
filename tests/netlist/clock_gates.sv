module netlist_gate_monitor (
  input logic GCLK
);

  // only the clock_gate wrappers' cells (INSTANCE.u_cell) count, not the gates that synthesis adds
  localparam string SUFFIX = ".u_cell.u_gate_monitor";

  string path;
  bit    watched = 1'b0;
  int    edges = 0;

  initial begin
    path = $sformatf("%m");
    if (path.len() > SUFFIX.len() && path.substr(path.len() - SUFFIX.len(), path.len() - 1) == SUFFIX) begin
      watched = 1'b1;
      netlist_tb.bench.gate_monitors++;
    end
  end

  always @(posedge GCLK) begin
    if (watched && netlist_tb.bench.gate_window) edges++;
  end

  always @(negedge netlist_tb.bench.gate_window) begin
    if (edges != 0) begin
      $display("%0.1f ns: %m saw %0d clock edges in the window", $realtime, edges);
    end
    netlist_tb.bench.gate_edges += edges;
    edges = 0;
  end

endmodule

bind sg13g2_slgcp_1 netlist_gate_monitor u_gate_monitor (
  .GCLK (GCLK)
);
