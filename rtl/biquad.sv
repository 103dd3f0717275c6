module biquad (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               slot_valid,
  input  logic               slot_bubble,
  input  logic               slot_enabled,
  input  logic [8:0]         slot_channel,
  input  logic [9:0]         slot_sample,
  input  logic [3:0]         slot_history,

  input  logic signed [15:0] coef_b0,
  input  logic signed [15:0] coef_b1,
  input  logic signed [15:0] coef_b2,
  input  logic signed [15:0] coef_a1,
  input  logic signed [15:0] coef_a2,
  input  logic [7:0]         threshold,

  output logic               filter_men,
  output logic               filter_wen,
  output logic               filter_ren,
  output logic [8:0]         filter_addr,
  output logic [63:0]        filter_din,
  input  logic [63:0]        filter_dout,
  output logic [63:0]        filter_word,

  output logic               hist_wr_valid,
  output logic [8:0]         hist_wr_channel,
  output logic [3:0]         hist_wr_slot,
  output logic signed [15:0] hist_wr_data,

  output logic               stage_capture,
  output logic               stage_threshold,
  output logic               stage_word,
  output logic               stage_output,
  output logic [15:0]        threshold_sum,
  output logic [15:0]        threshold_carry,
  output logic [3:0]         pending_refractory,
  input  logic [7:0]         noise_next,
  input  logic [3:0]         refractory_next
);

  localparam int WIDTH = 34;

  // slot pipeline, stage[k] is high in cycle k of a slot
  logic [12:1] stage;
  logic        enabled_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage        <= '0;
      enabled_late <= 1'b0;
    end else begin
      stage <= {stage[11:1], slot_valid};
      if (stage[7]) begin
        enabled_late <= slot_enabled;
      end
    end
  end

  assign stage_capture   = stage[7];
  assign stage_threshold = stage[9];
  assign stage_word      = stage[10];
  assign stage_output    = stage[11];

  // filter word fields
  logic signed [9:0]  word_x1;
  logic signed [9:0]  word_x2;
  logic signed [15:0] word_y1;
  logic signed [15:0] word_y2;
  logic [7:0]         word_noise;
  logic [3:0]         word_refractory;

  assign word_x1         = filter_word[9:0];
  assign word_x2         = filter_word[19:10];
  assign word_y1         = filter_word[35:20];
  assign word_y2         = filter_word[51:36];
  assign word_noise      = filter_word[59:52];
  assign word_refractory = filter_word[63:60];

  // operand select, one product per cycle from cycle 2
  logic               multiply_load;
  logic signed [15:0] multiplicand;
  logic signed [15:0] multiplier;
  logic               negate;

  assign multiply_load = (|stage[7:2]) & slot_enabled;

  // the B terms are scaled by 8 through the sample, which still fits 16 bits
  always_comb begin
    multiplicand = {{3{slot_sample[9]}}, slot_sample, 3'b000};
    multiplier   = coef_b0;
    negate       = 1'b0;
    if (stage[3]) begin
      multiplicand = {{3{word_x1[9]}}, word_x1, 3'b000};
      multiplier   = coef_b1;
    end else if (stage[4]) begin
      multiplicand = {{3{word_x2[9]}}, word_x2, 3'b000};
      multiplier   = coef_b2;
    end else if (stage[5]) begin
      multiplicand = word_y1;
      multiplier   = coef_a1;
      negate       = 1'b1;
    end else if (stage[6]) begin
      multiplicand = word_y2;
      multiplier   = coef_a2;
      negate       = 1'b1;
    end else if (stage[7]) begin
      multiplicand = {8'd0, word_noise};
      multiplier   = {8'd0, threshold};
    end
  end

  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:0] product_carry;

  booth_multiplier #(
    .WIDTH (WIDTH)
  ) u_multiplier (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (multiply_load),
    .multiplicand  (multiplicand),
    .multiplier    (multiplier),
    .negate        (negate),
    .product_sum   (product_sum),
    .product_carry (product_carry)
  );

  // the sixth product is the noise estimate times THRESHOLD
  assign threshold_sum   = product_sum[15:0];
  assign threshold_carry = product_carry[15:0];

  // carry-save accumulator, cycles 4 to 8
  logic             accumulate_first;
  logic             accumulate_next;
  logic [WIDTH-1:0] accumulator_sum;
  logic [WIDTH-1:0] accumulator_carry;
  logic [WIDTH-1:0] merge_sum;
  logic [WIDTH-1:0] merge_carry;
  logic [WIDTH-1:0] fold_sum;
  logic [WIDTH-1:0] fold_carry;

  assign accumulate_first = stage[4] & slot_enabled;
  assign accumulate_next  = ((|stage[7:5]) & slot_enabled) | (stage[8] & enabled_late);

  assign merge_sum   = accumulator_sum ^ accumulator_carry ^ product_sum;
  assign merge_carry = ((accumulator_sum & accumulator_carry) | (accumulator_sum & product_sum) | (accumulator_carry & product_sum)) << 1;
  assign fold_sum    = merge_sum ^ merge_carry ^ product_carry;
  assign fold_carry  = ((merge_sum & merge_carry) | (merge_sum & product_carry) | (merge_carry & product_carry)) << 1;

  always_ff @(posedge clk) begin
    if (accumulate_first) begin
      accumulator_sum   <= product_sum;
      accumulator_carry <= product_carry;
    end else if (accumulate_next) begin
      accumulator_sum   <= fold_sum;
      accumulator_carry <= fold_carry;
    end
  end

  // resolve in two cycles of 17 bits each, then saturate the bits above the 14 dropped ones
  logic               dropped_carry;
  logic [3:0]         low_total;
  logic [2:0]         low_kept;
  logic               low_carry;
  logic [16:0]        upper_sum;
  logic [16:0]        upper_carry;
  logic [16:0]        upper_total;
  logic [19:0]        shifted;
  logic signed [15:0] saturated;

  // a + b carries out exactly when a > ~b
  assign dropped_carry = accumulator_sum[13:0] > ~accumulator_carry[13:0];
  assign low_total     = {1'b0, accumulator_sum[16:14]} + {1'b0, accumulator_carry[16:14]} + {3'd0, dropped_carry};

  always_ff @(posedge clk) begin
    if (stage[9] & enabled_late) begin
      low_kept    <= low_total[2:0];
      low_carry   <= low_total[3];
      upper_sum   <= accumulator_sum[33:17];
      upper_carry <= accumulator_carry[33:17];
    end
  end

  assign upper_total = upper_sum + upper_carry + {16'd0, low_carry};
  assign shifted     = {upper_total, low_kept};

  always_comb begin
    if (shifted[19:15] == {5{shifted[15]}}) begin
      saturated = shifted[15:0];
    end else begin
      saturated = {shifted[19], {15{~shifted[19]}}};
    end
  end

  // filtered sample and the parts of the word that move on
  logic [9:0]         sample_late;
  logic [3:0]         history_late;
  logic [8:0]         channel_late;
  logic signed [9:0]  kept_x1;
  logic signed [15:0] kept_y1;
  logic [3:0]         kept_refractory;

  always_ff @(posedge clk) begin
    if (stage[7] & slot_enabled) begin
      sample_late  <= slot_sample;
      history_late <= slot_history;
      channel_late <= slot_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[10] & enabled_late) begin
      hist_wr_data    <= saturated;
      kept_x1         <= word_x1;
      kept_y1         <= word_y1;
      kept_refractory <= word_refractory;
    end
  end

  assign hist_wr_channel = channel_late;
  assign hist_wr_slot    = history_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_wr_valid <= 1'b0;
    end else begin
      hist_wr_valid <= stage[10] & enabled_late;
    end
  end

  // delayed write, two entries used by alternate slots
  logic              entry_select;
  logic [1:0]        entry_valid;
  logic [8:0]        entry_channel [2];
  logic [59:0]       entry_word [2];
  logic [3:0]        entry_refractory [2];

  assign pending_refractory = entry_refractory[entry_select];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_select <= 1'b0;
      entry_valid  <= '0;
    end else if (stage[12]) begin
      entry_select              <= ~entry_select;
      entry_valid[entry_select] <= enabled_late;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[12] & enabled_late) begin
      entry_channel[entry_select]    <= channel_late;
      entry_word[entry_select]       <= {noise_next, kept_y1, hist_wr_data, kept_x1, sample_late};
      entry_refractory[entry_select] <= kept_refractory;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[12] & entry_valid[entry_select]) begin
      filter_din <= {refractory_next, entry_word[entry_select]};
    end
  end

  // filter port, a read in the same cycle pushes the write back by one
  logic       read_request;
  logic       write_request;
  logic       write_pending;
  logic [8:0] pending_address;

  assign read_request  = slot_valid & slot_enabled;
  assign write_request = (stage[12] & entry_valid[entry_select]) | write_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_men      <= 1'b0;
      filter_wen      <= 1'b0;
      filter_ren      <= 1'b0;
      filter_addr     <= '0;
      write_pending   <= 1'b0;
      pending_address <= '0;
    end else begin
      filter_men    <= read_request | write_request;
      filter_ren    <= read_request;
      filter_wen    <= write_request & ~read_request;
      write_pending <= write_request & read_request;

      if (stage[12] & entry_valid[entry_select]) begin
        pending_address <= entry_channel[entry_select];
      end

      if (read_request) begin
        filter_addr <= slot_channel;
      end else if (stage[12] & entry_valid[entry_select]) begin
        filter_addr <= entry_channel[entry_select];
      end else if (write_pending) begin
        filter_addr <= pending_address;
      end
    end
  end

  // forwarding of an unwritten entry
  // A slot reads its word when it starts, while the delayed write of the same channel can still be waiting in
  // an entry. That happens only after a gap, when a new sweep starts within three slots of a short one, and
  // then the slot takes the entry's word in place of the macro's. An entry still waiting at the slot's third
  // cycle belongs to the slot two back, whose judgement the gap has discarded, so its count is taken as not
  // detected and corrected when the entry moves to the port.
  logic [1:0]  entry_match;
  logic        forward_hit;
  logic        forward_index;
  logic        forward_pending;
  logic        forward_entry;
  logic        forward_moved;
  logic        forward_leaving;
  logic        forward_active;
  logic        forward_live;
  logic        live_entry;
  logic [3:0]  forward_count;
  logic [63:0] forward_word;

  for (genvar index = 0; index < 2; index++) begin : g_entry_match
    assign entry_match[index] = entry_valid[index] & (entry_channel[index] == slot_channel);
  end

  // the entry written last is the one not selected
  assign forward_index   = entry_match[~entry_select] ? ~entry_select : entry_select;
  assign forward_hit     = read_request & (|entry_match);
  assign forward_leaving = stage[12] & (entry_select == forward_entry);
  assign forward_count   = (entry_refractory[forward_entry] != 4'd0) ? entry_refractory[forward_entry] - 4'd1 : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_pending <= 1'b0;
      forward_entry   <= 1'b0;
      forward_moved   <= 1'b0;
      forward_active  <= 1'b0;
      forward_live    <= 1'b0;
      live_entry      <= 1'b0;
    end else begin
      if (read_request) begin
        forward_pending <= forward_hit;
        forward_entry   <= forward_index;
        forward_moved   <= stage[12] & (entry_select == forward_index);
      end else if (forward_leaving) begin
        forward_moved <= 1'b1;
      end

      // the selection changes with the macro's output register, at the slot's third cycle
      if (stage[2] & slot_enabled) begin
        forward_active <= forward_pending;
        forward_live   <= forward_pending & ~forward_moved & ~forward_leaving;
        live_entry     <= forward_entry;
      end else if (forward_live & stage[12] & (entry_select == live_entry)) begin
        forward_live <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[2] & slot_enabled & forward_pending) begin
      if (forward_moved) begin
        forward_word <= filter_din;
      end else if (forward_leaving) begin
        forward_word <= {refractory_next, entry_word[forward_entry]};
      end else begin
        forward_word <= {forward_count, entry_word[forward_entry]};
      end
    end else if (forward_live & stage[12] & (entry_select == live_entry)) begin
      forward_word[63:60] <= refractory_next;
    end
  end

  assign filter_word = forward_active ? forward_word : filter_dout;

  // The slot before is still in the pipeline when a slot reads, so it must never hold the same enabled
  // channel, and a count still waiting at the capture stage must come from a discarded judgement.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n)
    !(read_request && (|stage[12:8]) && enabled_late && channel_late == slot_channel));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(stage[7] && slot_enabled && forward_live && !slot_bubble));
  // verilator lint_on SYNCASYNCNET

endmodule
