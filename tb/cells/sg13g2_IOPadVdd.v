module sg13g2_IOPadVdd (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);
endmodule
