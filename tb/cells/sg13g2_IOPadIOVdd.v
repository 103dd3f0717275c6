module sg13g2_IOPadIOVdd (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);
endmodule
