module l1_distance (
  input  logic [3:0][12:0] difference,
  output logic [13:0]      distance
);

  logic [3:0][11:0] magnitude;
  logic [2:0]       negative_count;

  // ones' complement of a negative difference, its missing one is added back in the sum. A difference
  // of two 12-bit features stays within 4095 of zero, so 12 bits hold the magnitude.
  for (genvar feature = 0; feature < 4; feature++) begin : g_magnitude
    assign magnitude[feature] = difference[feature][11:0] ^ {12{difference[feature][12]}};
  end

  assign negative_count = 3'(difference[0][12]) + 3'(difference[1][12]) + 3'(difference[2][12]) + 3'(difference[3][12]);

  assign distance = 14'(magnitude[0]) + 14'(magnitude[1]) + 14'(magnitude[2]) + 14'(magnitude[3]) + 14'(negative_count);

endmodule
