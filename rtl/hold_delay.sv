module hold_delay (
  input  logic in,
  output logic out
);

  logic middle;

  sg13g2_dlygate4sd3_1 u_first (
    .A (in),
    .X (middle)
  );

  sg13g2_dlygate4sd3_1 u_second (
    .A (middle),
    .X (out)
  );

endmodule
