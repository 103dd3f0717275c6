module reset_latch (
  input  logic gate,
  input  logic d,
  input  logic rst_n,
  output logic q
);

  sg13g2_dlhrq_1 u_cell (
    .D       (d),
    .GATE    (gate),
    .RESET_B (rst_n),
    .Q       (q)
  );

endmodule
