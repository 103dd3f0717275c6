module basis_file (
  input  logic        clk,
  input  logic        rotate,
  input  logic        load,
  input  logic [1:0]  load_phase,
  input  logic [63:0] load_word,
  output logic [95:0] coefficients
);

  // lane l holds positions l, l+3 and so on in 22 entries, and positions 64 and 65 are padding
  logic [31:0] entries [3][22];
  logic [2:0]  lane_shift;
  logic [31:0] lane_input [3];

  // word w loads positions 2w and 2w+1 into lanes 2w mod 3 and 2w+1 mod 3
  always_comb begin
    lane_shift[0] = rotate || (load && load_phase != 2'd2);
    lane_shift[1] = rotate || (load && load_phase != 2'd1);
    lane_shift[2] = rotate || (load && load_phase != 2'd0);

    if (rotate) begin
      lane_input[0] = entries[0][0];
      lane_input[1] = entries[1][0];
      lane_input[2] = entries[2][0];
    end else begin
      lane_input[0] = (load_phase == 2'd0) ? load_word[31:0] : load_word[63:32];
      lane_input[1] = (load_phase == 2'd0) ? load_word[63:32] : load_word[31:0];
      lane_input[2] = (load_phase == 2'd1) ? load_word[31:0] : load_word[63:32];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      if (lane_shift[lane]) begin
        for (int entry = 0; entry < 21; entry++) begin
          entries[lane][entry] <= entries[lane][entry + 1];
        end
        entries[lane][21] <= lane_input[lane];
      end
    end
  end

  assign coefficients = {entries[2][0], entries[1][0], entries[0][0]};

endmodule
