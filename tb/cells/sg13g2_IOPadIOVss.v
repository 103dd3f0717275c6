module sg13g2_IOPadIOVss (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);
endmodule
