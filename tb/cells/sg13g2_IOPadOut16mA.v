module sg13g2_IOPadOut16mA (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss,
  output pad,
  input c2p
);
  assign pad = c2p;
endmodule
