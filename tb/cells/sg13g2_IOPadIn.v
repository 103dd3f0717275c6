module sg13g2_IOPadIn (
  inout  iovdd,
  inout  iovss,
  inout  vdd,
  inout  vss,
  input  pad,
  output p2c
);
  assign p2c = pad;
endmodule
