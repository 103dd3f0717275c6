module sg13g2_dlygate4sd3_1 (
  output X,
  input  A
);
  assign X = A;
endmodule
