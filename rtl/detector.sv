module detector (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               slot_bubble,
  input  logic               slot_enabled,
  input  logic               slot_admissible,
  input  logic [8:0]         slot_channel,
  input  logic [15:0]        sweep,

  input  logic [15:0]        threshold_min,
  input  logic [3:0]         refractory,

  input  logic               stage_capture,
  input  logic               stage_threshold,
  input  logic               stage_word,
  input  logic               stage_output,
  input  logic [15:0]        threshold_sum,
  input  logic [15:0]        threshold_carry,
  input  logic [63:20]       filter_word,
  input  logic signed [15:0] filtered_sample,
  input  logic [3:0]         pending_refractory,
  output logic [7:0]         noise_next,
  output logic [3:0]         refractory_next,

  output logic               det_valid,
  output logic [8:0]         det_channel,
  output logic [15:0]        det_sweep,
  output logic               count_detection,
  output logic               count_drop_gap
);

  // earlier slots, [0] the previous one and [1] the channel being judged
  logic [3:0] window_flag;
  logic [3:0] window_counting;
  logic       previous_enabled;
  logic [1:0] window_below_recent;
  logic [1:0] window_below_older;

  // slot attributes for the late stages
  logic       judge_bubble;
  logic       judge_enabled;
  logic       judge_admissible;
  logic [3:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_bubble     <= 1'b0;
      judge_enabled    <= 1'b0;
      judge_admissible <= 1'b0;
      position         <= '0;
    end else if (stage_capture) begin
      judge_bubble     <= slot_bubble;
      judge_enabled    <= slot_enabled;
      judge_admissible <= slot_admissible;
      position[0]      <= slot_channel == 9'd0;
      position[1]      <= slot_channel == 9'd1;
      position[2]      <= slot_channel == 9'd2;
      position[3]      <= slot_channel == 9'd3;
    end
  end

  // trough channel and sweep, loaded only when a detection can follow
  always_ff @(posedge clk) begin
    if (stage_capture & window_flag[1]) begin
      if (slot_channel < 9'd2) begin
        det_channel <= slot_channel + 9'd382;
        det_sweep   <= sweep - 16'd2;
      end else begin
        det_channel <= slot_channel - 9'd2;
        det_sweep   <= sweep - 16'd1;
      end
    end
  end

  // threshold product
  logic [15:0] threshold_product;

  always_ff @(posedge clk) begin
    if (stage_threshold & judge_enabled) begin
      threshold_product <= threshold_sum + threshold_carry;
    end
  end

  // temporal tests on the word, -y1 > t is tested as ~y1 >= t
  logic signed [15:0] word_y1;
  logic signed [15:0] word_y2;
  logic [15:0]        inverted_y1;
  logic               exceeds_product;
  logic               exceeds_floor;
  logic signed [15:0] recent_y1;
  logic signed [15:0] older_y1;
  logic signed [15:0] neighbour_y1;
  logic               below_threshold;
  logic               falling;
  logic               below_recent;
  logic               below_older;
  logic               counting;
  logic [7:0]         noise;

  assign word_y1         = filter_word[35:20];
  assign word_y2         = filter_word[51:36];
  assign inverted_y1     = ~word_y1;
  assign exceeds_product = ~inverted_y1[15] & ({3'd0, inverted_y1[14:0]} >= {threshold_product, 2'b00});
  assign exceeds_floor   = ~inverted_y1[15] & ({1'b0, inverted_y1[14:0]} >= threshold_min);

  // channel c-2 is the last enabled one unless c-1 was enabled too
  assign neighbour_y1 = previous_enabled ? older_y1 : recent_y1;

  always_ff @(posedge clk) begin
    if (stage_word & judge_enabled) begin
      below_threshold <= exceeds_product & exceeds_floor;
      falling         <= word_y1 < word_y2;
      below_recent    <= word_y1 < recent_y1;
      below_older     <= word_y1 < neighbour_y1;
      counting        <= filter_word[63:60] != 4'd0;
      noise           <= filter_word[59:52];
      recent_y1       <= word_y1;
      older_y1        <= recent_y1;
    end
  end

  // judgement of the channel two slots back
  logic current_flag;
  logic current_counting;
  logic flag_plus2;
  logic flag_plus1;
  logic flag_minus1;
  logic flag_minus2;
  logic peak;
  logic suppressed;
  logic detected;
  logic judged_detected;

  assign current_flag     = judge_enabled & below_threshold & falling & (recent_y1 <= filtered_sample);
  assign current_counting = judge_enabled & counting;

  // positions across a sweep boundary or before channel 0 take no part
  assign flag_plus2  = current_flag & ~(position[0] | position[1]);
  assign flag_plus1  = window_flag[0] & ~position[1];
  assign flag_minus1 = window_flag[2] & ~position[2];
  assign flag_minus2 = window_flag[3] & ~(position[2] | position[3]);

  assign peak = window_flag[1]
              & (~flag_minus2 | window_below_older[1])
              & (~flag_minus1 | window_below_recent[1])
              & (~flag_plus1 | ~window_below_recent[0])
              & (~flag_plus2 | ~below_older);

  assign suppressed = (current_counting & ~(position[0] | position[1]))
                    | (window_counting[0] & ~position[1])
                    | window_counting[1]
                    | (window_counting[2] & ~position[2])
                    | (window_counting[3] & ~(position[2] | position[3]));

  assign detected = peak & ~suppressed & ~judge_bubble;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_flag      <= '0;
      window_counting  <= '0;
      previous_enabled <= 1'b0;
      judged_detected  <= 1'b0;
      det_valid        <= 1'b0;
      count_detection  <= 1'b0;
      count_drop_gap   <= 1'b0;
    end else begin
      det_valid       <= stage_output & detected & judge_admissible;
      count_detection <= stage_output & detected;
      count_drop_gap  <= stage_output & detected & ~judge_admissible;

      if (stage_output) begin
        window_flag      <= {window_flag[2:0], current_flag};
        window_counting  <= {window_counting[2:0], current_counting};
        previous_enabled <= judge_enabled;
        judged_detected  <= detected;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_output) begin
      window_below_recent <= {window_below_recent[0], below_recent};
      window_below_older  <= {window_below_older[0], below_older};
    end
  end

  // noise estimate against m = 16n, with -y0 > m tested as ~y0 >= m and -y0 < m as ~y0 < m - 1
  logic [11:0]        scaled_noise;
  logic [11:0]        scaled_noise_less;
  logic [15:0]        inverted_sample;
  logic               magnitude_above;
  logic               magnitude_below;
  logic               noise_rise;
  logic               noise_fall;

  assign scaled_noise      = {noise, 4'd0};
  assign scaled_noise_less = {noise - 8'd1, 4'hf};
  assign inverted_sample   = ~filtered_sample;

  assign magnitude_above = (~filtered_sample[15] & (filtered_sample[14:0] > {3'd0, scaled_noise}))
                         | (~inverted_sample[15] & (inverted_sample[14:0] >= {3'd0, scaled_noise}));

  assign magnitude_below = (filtered_sample[15] | (filtered_sample[14:0] < {3'd0, scaled_noise}))
                         & (inverted_sample[15] | (inverted_sample[14:0] < {3'd0, scaled_noise_less}));

  always_ff @(posedge clk) begin
    if (stage_output & judge_enabled) begin
      noise_rise <= magnitude_above & (noise != 8'd255);
      noise_fall <= magnitude_below & (noise != 8'd0);
    end
  end

  always_comb begin
    noise_next = noise;
    if (noise_rise) begin
      noise_next = noise + 8'd1;
    end else if (noise_fall) begin
      noise_next = noise - 8'd1;
    end
  end

  // refractory count written with the delayed word
  always_comb begin
    if (judged_detected) begin
      refractory_next = refractory;
    end else if (pending_refractory != 4'd0) begin
      refractory_next = pending_refractory - 4'd1;
    end else begin
      refractory_next = 4'd0;
    end
  end

endmodule
