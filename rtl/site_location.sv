module site_location (
  input  logic [8:0] channel,
  output logic [1:0] bank,
  output logic [6:0] row
);

  // 171/512 is just above 1/3 and gives c div 3 exactly for every channel below 384
  logic [8:0] row_times_three;

  assign row             = 7'((17'(channel) * 17'd171) >> 9);
  assign row_times_three = {1'b0, row, 1'b0} + {2'b00, row};
  assign bank            = 2'(channel - row_times_three);

endmodule
