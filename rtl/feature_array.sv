module feature_array #(
  parameter int WINDOW_POSITIONS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [3:0]  feature_shift,
  input  logic [3:0]  template_shift,

  input  logic        operand_valid,
  input  logic        operand_forward,
  input  logic        operand_first,
  input  logic [WINDOW_POSITIONS*16-1:0] operand_samples,
  input  logic [WINDOW_POSITIONS*32-1:0] operand_coefficients,
  input  logic [47:0] operand_features,

  output logic [47:0] features_out,
  output logic        template_valid,
  output logic [WINDOW_POSITIONS*16-1:0] template_data,
  output logic        busy
);

  localparam int W = WINDOW_POSITIONS;

  // products leave the multipliers as a sum row and a carry row, each as wide as the first exact
  // sum taken from them (the position sum, or the accumulator at one position)
  localparam int ROW_BITS = (W > 1) ? 26 : 30;

  function automatic logic [2*ROW_BITS-1:0] compress(input logic [ROW_BITS-1:0] first,
                                                     input logic [ROW_BITS-1:0] second,
                                                     input logic [ROW_BITS-1:0] third);
    logic [ROW_BITS-1:0] sum;
    logic [ROW_BITS-1:0] carry;

    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // up to eight rows added in carry-save levels and one carry-propagate add
  function automatic logic [ROW_BITS-1:0] add_rows(input logic [8*ROW_BITS-1:0] rows);
    logic [2*ROW_BITS-1:0] first;
    logic [2*ROW_BITS-1:0] second;
    logic [2*ROW_BITS-1:0] third;
    logic [2*ROW_BITS-1:0] fourth;
    logic [2*ROW_BITS-1:0] fifth;
    logic [2*ROW_BITS-1:0] sixth;

    first  = compress(rows[0 +: ROW_BITS], rows[ROW_BITS +: ROW_BITS], rows[2*ROW_BITS +: ROW_BITS]);
    second = compress(rows[3*ROW_BITS +: ROW_BITS], rows[4*ROW_BITS +: ROW_BITS], rows[5*ROW_BITS +: ROW_BITS]);
    third  = compress(first[ROW_BITS-1:0], first[2*ROW_BITS-1:ROW_BITS], second[ROW_BITS-1:0]);
    fourth = compress(second[2*ROW_BITS-1:ROW_BITS], rows[6*ROW_BITS +: ROW_BITS], rows[7*ROW_BITS +: ROW_BITS]);
    fifth  = compress(third[ROW_BITS-1:0], third[2*ROW_BITS-1:ROW_BITS], fourth[ROW_BITS-1:0]);
    sixth  = compress(fifth[ROW_BITS-1:0], fifth[2*ROW_BITS-1:ROW_BITS], fourth[2*ROW_BITS-1:ROW_BITS]);
    return sixth[ROW_BITS-1:0] + sixth[2*ROW_BITS-1:ROW_BITS];
  endfunction

  // radix-4 Booth product of a signed 16-bit multiplicand and a signed 8-bit coefficient
  function automatic logic [2*ROW_BITS-1:0] booth_product(input logic [15:0] multiplicand,
                                                          input logic [7:0]  coefficient);
    logic [8:0]            triples;
    logic [ROW_BITS-1:0]   rows [5];
    logic                  once;
    logic                  twice;
    logic                  negative;
    logic [16:0]           magnitude;
    logic [ROW_BITS-1:0]   row;
    logic [2*ROW_BITS-1:0] level_one;
    logic [2*ROW_BITS-1:0] level_two;

    triples = {coefficient, 1'b0};
    rows[4] = '0;
    for (int digit = 0; digit < 4; digit++) begin
      once      = triples[2 * digit + 1] ^ triples[2 * digit];
      twice     = (triples[2 * digit + 2] & !triples[2 * digit + 1] & !triples[2 * digit])
                | (!triples[2 * digit + 2] & triples[2 * digit + 1] & triples[2 * digit]);
      negative  = triples[2 * digit + 2];
      magnitude = once ? {multiplicand[15], multiplicand} : (twice ? {multiplicand, 1'b0} : 17'd0);
      row       = {{(ROW_BITS - 17){magnitude[16]}}, magnitude};

      // a negative digit inverts its row and adds one at the row's lowest bit
      if (negative) begin
        row = ~row;
      end
      rows[digit]        = row << (2 * digit);
      rows[4][2 * digit] = negative;
    end

    level_one = compress(rows[0], rows[1], rows[2]);
    level_two = compress(level_one[ROW_BITS-1:0], level_one[2*ROW_BITS-1:ROW_BITS], rows[3]);
    return compress(level_two[ROW_BITS-1:0], level_two[2*ROW_BITS-1:ROW_BITS], rows[4]);
  endfunction

  // multipliers take samples going forward and features in reverse
  logic [15:0]         multiplicand [W][4];
  logic [ROW_BITS-1:0] product_sum [W][4];
  logic [ROW_BITS-1:0] product_carry [W][4];
  logic                product_valid;
  logic                product_forward;
  logic                product_first;

  always_comb begin
    for (int position = 0; position < W; position++) begin
      for (int component = 0; component < 4; component++) begin
        if (operand_forward) begin
          multiplicand[position][component] = operand_samples[16 * position +: 16];
        end else begin
          multiplicand[position][component] = {{4{operand_features[12 * component + 11]}},
                                               operand_features[12 * component +: 12]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      for (int position = 0; position < W; position++) begin
        for (int component = 0; component < 4; component++) begin
          {product_carry[position][component], product_sum[position][component]} <=
            booth_product(multiplicand[position][component],
                          operand_coefficients[32 * position + 8 * component +: 8]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_forward <= operand_forward;
      product_first   <= operand_first;
    end
  end

  // position sums and accumulators
  logic signed [29:0] accumulator [4];
  logic               accumulate;

  generate
    if (W > 1) begin : g_sum
      // the position sum gets its own stage so that the accumulator adds two numbers only
      logic [8*ROW_BITS-1:0]      position_rows [4];
      logic signed [ROW_BITS-1:0] position_sum [4];
      logic signed [ROW_BITS-1:0] sum [4];
      logic                       sum_valid;
      logic                       sum_first;

      always_comb begin
        for (int component = 0; component < 4; component++) begin
          position_rows[component] = '0;
          for (int position = 0; position < W; position++) begin
            position_rows[component][2 * position * ROW_BITS +: ROW_BITS]       = product_sum[position][component];
            position_rows[component][(2 * position + 1) * ROW_BITS +: ROW_BITS] = product_carry[position][component];
          end
          position_sum[component] = add_rows(position_rows[component]);
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sum_valid <= 1'b0;
        end else begin
          sum_valid <= product_valid && product_forward && !clear;
        end
      end

      always_ff @(posedge clk) begin
        if (product_valid && product_forward) begin
          for (int component = 0; component < 4; component++) begin
            sum[component] <= position_sum[component];
          end
          sum_first <= product_first;
        end
        if (sum_valid) begin
          for (int component = 0; component < 4; component++) begin
            if (sum_first) begin
              accumulator[component] <= 30'(sum[component]);
            end else begin
              accumulator[component] <= accumulator[component] + 30'(sum[component]);
            end
          end
        end
      end

      assign accumulate = sum_valid;
    end else begin : g_single
      // one position: the two product rows go straight into the accumulator
      logic [8*ROW_BITS-1:0] accumulate_rows [4];

      always_comb begin
        for (int component = 0; component < 4; component++) begin
          accumulate_rows[component] = {{(5 * ROW_BITS){1'b0}},
                                        product_first ? {ROW_BITS{1'b0}} : accumulator[component],
                                        product_carry[0][component], product_sum[0][component]};
        end
      end

      always_ff @(posedge clk) begin
        if (product_valid && product_forward) begin
          for (int component = 0; component < 4; component++) begin
            accumulator[component] <= add_rows(accumulate_rows[component]);
          end
        end
      end

      assign accumulate = product_valid && product_forward;
    end
  endgenerate

  // features, sat12(acc >>> FEATURE_SHIFT)
  logic signed [29:0] feature_shifted [4];

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      feature_shifted[component] = accumulator[component] >>> feature_shift;
      if (feature_shifted[component] > 30'sd2047) begin
        features_out[12 * component +: 12] = 12'h7ff;
      end else if (feature_shifted[component] < -30'sd2048) begin
        features_out[12 * component +: 12] = 12'h800;
      end else begin
        features_out[12 * component +: 12] = feature_shifted[component][11:0];
      end
    end
  end

  // template, sat16(sum >>> TEMPLATE_SHIFT) per position
  logic signed [21:0] component_sum [W];
  logic signed [21:0] template_sum [W];
  logic signed [21:0] template_shifted [W];
  logic               template_sum_valid;

  logic [8*ROW_BITS-1:0] component_rows [W];

  always_comb begin
    for (int position = 0; position < W; position++) begin
      for (int component = 0; component < 4; component++) begin
        component_rows[position][2 * component * ROW_BITS +: ROW_BITS]       = product_sum[position][component];
        component_rows[position][(2 * component + 1) * ROW_BITS +: ROW_BITS] = product_carry[position][component];
      end
      component_sum[position]    = 22'(add_rows(component_rows[position]));
      template_shifted[position] = template_sum[position] >>> template_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_sum_valid <= 1'b0;
      template_valid     <= 1'b0;
    end else begin
      template_sum_valid <= product_valid && !product_forward && !clear;
      template_valid     <= template_sum_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && !product_forward) begin
      for (int position = 0; position < W; position++) begin
        template_sum[position] <= component_sum[position];
      end
    end
    if (template_sum_valid) begin
      for (int position = 0; position < W; position++) begin
        if (template_shifted[position] > 22'sd32767) begin
          template_data[16 * position +: 16] <= 16'h7fff;
        end else if (template_shifted[position] < -22'sd32768) begin
          template_data[16 * position +: 16] <= 16'h8000;
        end else begin
          template_data[16 * position +: 16] <= template_shifted[position][15:0];
        end
      end
    end
  end

  assign busy = product_valid || accumulate || template_sum_valid || template_valid;

endmodule
