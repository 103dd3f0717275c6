module clock_gate_monitor (
  input logic gated_clk
);

  int edges = 0;

  initial dursley_tb.gate_monitors++;

  always @(posedge gated_clk) begin
    if (dursley_tb.gate_window) edges++;
  end

  always @(negedge dursley_tb.gate_window) begin
    if (edges != 0) begin
      $display("%0.1f ns: %m saw %0d clock edges in the window", $realtime, edges);
    end
    dursley_tb.gate_edges += edges;
    edges = 0;
  end

endmodule

bind clock_gate clock_gate_monitor u_gate_monitor (
  .gated_clk (gated_clk)
);
