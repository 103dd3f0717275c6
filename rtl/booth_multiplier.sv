module booth_multiplier #(
  parameter int WIDTH = 34
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  input  logic               negate,
  output logic [WIDTH-1:0]   product_sum,
  output logic [WIDTH-1:0]   product_carry
);

  // radix-4 recoding ahead of the operand register
  logic [16:0] multiplier_padded;
  logic [7:0]  digit_one;
  logic [7:0]  digit_two;
  logic [7:0]  digit_negative;

  assign multiplier_padded = {multiplier, 1'b0};

  for (genvar digit = 0; digit < 8; digit++) begin : g_recode
    logic low;
    logic middle;
    logic high;

    assign low    = multiplier_padded[2*digit];
    assign middle = multiplier_padded[2*digit+1];
    assign high   = multiplier_padded[2*digit+2];

    assign digit_one[digit]      = middle ^ low;
    assign digit_two[digit]      = (high & ~middle & ~low) | (~high & middle & low);
    assign digit_negative[digit] = high ^ negate;
  end

  logic signed [15:0] operand;
  logic [7:0]         operand_one;
  logic [7:0]         operand_two;
  logic [7:0]         operand_negative;
  logic               operand_valid;

  always_ff @(posedge clk) begin
    if (load) begin
      operand          <= multiplicand;
      operand_one      <= digit_one;
      operand_two      <= digit_two;
      operand_negative <= digit_negative;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= load;
    end
  end

  // partial products, negated rows get their +1 in the correction row
  logic [WIDTH-1:0] single;
  logic [WIDTH-1:0] double;
  logic [WIDTH-1:0] row [8];
  logic [WIDTH-1:0] correction;

  assign single = WIDTH'(operand);
  assign double = single << 1;

  for (genvar digit = 0; digit < 8; digit++) begin : g_row
    logic [WIDTH-1:0] selected;

    assign selected   = ({WIDTH{operand_one[digit]}} & single) | ({WIDTH{operand_two[digit]}} & double);
    assign row[digit] = (selected ^ {WIDTH{operand_negative[digit]}}) << (2 * digit);

    assign correction[2*digit]   = operand_negative[digit];
    assign correction[2*digit+1] = 1'b0;
  end

  assign correction[WIDTH-1:16] = '0;

  // carry-save tree, nine rows to two
  logic [WIDTH-1:0] sum_a;
  logic [WIDTH-1:0] carry_a;
  logic [WIDTH-1:0] sum_b;
  logic [WIDTH-1:0] carry_b;
  logic [WIDTH-1:0] sum_c;
  logic [WIDTH-1:0] carry_c;
  logic [WIDTH-1:0] sum_d;
  logic [WIDTH-1:0] carry_d;
  logic [WIDTH-1:0] sum_e;
  logic [WIDTH-1:0] carry_e;
  logic [WIDTH-1:0] sum_f;
  logic [WIDTH-1:0] carry_f;
  logic [WIDTH-1:0] sum_g;
  logic [WIDTH-1:0] carry_g;

  assign sum_a   = row[0] ^ row[1] ^ row[2];
  assign carry_a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign sum_b   = row[3] ^ row[4] ^ row[5];
  assign carry_b = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
  assign sum_c   = row[6] ^ row[7] ^ correction;
  assign carry_c = ((row[6] & row[7]) | (row[6] & correction) | (row[7] & correction)) << 1;

  assign sum_d   = sum_a ^ carry_a ^ sum_b;
  assign carry_d = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
  assign sum_e   = carry_b ^ sum_c ^ carry_c;
  assign carry_e = ((carry_b & sum_c) | (carry_b & carry_c) | (sum_c & carry_c)) << 1;

  assign sum_f   = sum_d ^ carry_d ^ sum_e;
  assign carry_f = ((sum_d & carry_d) | (sum_d & sum_e) | (carry_d & sum_e)) << 1;

  assign sum_g   = sum_f ^ carry_f ^ carry_e;
  assign carry_g = ((sum_f & carry_f) | (sum_f & carry_e) | (carry_f & carry_e)) << 1;

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_sum   <= sum_g;
      product_carry <= carry_g;
    end
  end

endmodule
