module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
  reg enable;

  // transparent while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule
