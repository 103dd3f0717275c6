module metal_revision #(
  parameter logic [3:0] REVISION = 4'd0
) (
  output logic [3:0] revision
);

  // Each bit has its own tie-low and tie-high cell side by side. REVISION picks the one that drives the bit and
  // the other stays open, so that a change in metal alone can move the bit from one to the other.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
    logic low;
    logic high;

    (* keep *) sg13g2_tielo u_tie (
      .L_LO (low)
    );

    (* keep *) sg13g2_tiehi u_opposite (
      .L_HI (high)
    );

    assign revision[bit_index] = REVISION[bit_index] ? high : low;
  end

endmodule
