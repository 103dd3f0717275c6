module sg13g2_dlhrq_1 (
  output reg Q,
  input      D,
  input      GATE,
  input      RESET_B
);
  // transparent while the gate is high, cleared while the reset is low
  always @(D or GATE or RESET_B) begin
    if (!RESET_B) Q = 1'b0;
    else if (GATE) Q = D;
  end
endmodule
