module metal_revision (
  output logic [3:0] revision
);

  // Each bit comes from its own tie cell, with the opposite tie placed beside it and left open, so that a
  // change in metal alone can move the bit's net from one to the other.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
    (* keep *) sg13g2_tielo u_tie (
      .L_LO (revision[bit_index])
    );

    (* keep *) sg13g2_tiehi u_opposite (
      .L_HI ()
    );
  end

endmodule
