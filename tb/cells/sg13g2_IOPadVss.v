module sg13g2_IOPadVss (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);
endmodule
