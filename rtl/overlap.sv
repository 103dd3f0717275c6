module overlap #(
  parameter int WINDOW_POSITIONS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        record_start,
  input  logic [3:0]  record_slot,
  input  logic [3:0]  record_sites,
  input  logic [1:0]  record_bank,
  input  logic [6:0]  record_row,

  input  logic        sample_valid,
  input  logic [WINDOW_POSITIONS*16-1:0] sample_data,
  input  logic        template_valid,
  input  logic [WINDOW_POSITIONS*16-1:0] template_data,

  output logic        array_write_request,
  output logic [1:0]  array_write_bank,
  output logic [8:0]  array_write_address,
  output logic [63:0] array_write_data,
  input  logic        array_write_grant,

  output logic        overlap_idle,
  output logic        overlap_busy
);

  localparam int W     = WINDOW_POSITIONS;
  localparam int STEPS = (64 + W - 1) / W;

  logic [1:0] rotation;
  logic [1:0] first_word;
  logic [3:0] sites;
  logic [1:0] first_bank;
  logic [6:0] first_row;

  always_ff @(posedge clk) begin
    if (record_start) begin
      rotation   <= record_slot[1:0];
      first_word <= record_slot[3:2];
      sites      <= record_sites;
      first_bank <= record_bank;
      first_row  <= record_row;
    end
  end

  // window samples in step order, kept for the residue
  logic [W*16-1:0] window [STEPS];
  logic [W*16-1:0] oldest;

  assign oldest = window[STEPS - 1];

  always_ff @(posedge clk) begin
    if (sample_valid || template_valid) begin
      window[0] <= sample_data;
      for (int entry = 1; entry < STEPS; entry++) begin
        window[entry] <= window[entry - 1];
      end
    end
  end

  // residue x' = sat16(x - tmpl)
  function automatic logic [15:0] saturate(input logic [15:0] sample, input logic [15:0] fitted);
    logic [16:0] difference;

    difference = {sample[15], sample} - {fitted[15], fitted};
    if (difference[16] != difference[15]) begin
      saturate = difference[16] ? 16'h8000 : 16'h7fff;
    end else begin
      saturate = difference[15:0];
    end
  endfunction

  logic [W*16-1:0] residue;
  logic            residue_valid;
  logic [6:0]      residue_position;
  logic [6:0]      template_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residue_valid     <= 1'b0;
      template_position <= '0;
    end else if (clear || record_start) begin
      residue_valid     <= 1'b0;
      template_position <= '0;
    end else begin
      residue_valid <= template_valid;
      if (template_valid) begin
        template_position <= template_position + 7'(W);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (template_valid) begin
      residue_position <= template_position;
      for (int position = 0; position < W; position++) begin
        residue[16 * position +: 16] <= saturate(oldest[16 * position +: 16], template_data[16 * position +: 16]);
      end
    end
  end

  // residues go back into history words, position i in lane (i + rotation) mod 4
  logic [6:0]  group_lane;
  logic [1:0]  offset;
  logic [4:0]  word;
  logic [63:0] word_lanes;
  logic [63:0] complete_word;
  logic [63:0] next_word_lanes;
  logic [47:0] held;
  logic        completing;
  logic        last_group;
  logic        final_now;
  logic        final_pending;
  logic        positions_done;

  assign group_lane = residue_position + {5'd0, rotation};
  assign offset     = group_lane[1:0];
  assign word       = group_lane[6:2];
  assign completing = residue_valid && 32'(offset) + W > 3 && residue_position + 7'(3) - {5'd0, offset} < 7'd64;
  assign last_group = residue_valid && residue_position + 7'(W) > 7'd63;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      complete_word[16 * lane +: 16]   = word_lanes[16 * lane +: 16];
      next_word_lanes[16 * lane +: 16] = word_lanes[16 * lane +: 16];
      for (int position = 0; position < W; position++) begin
        if (32'(offset) + position == lane) begin
          complete_word[16 * lane +: 16]   = residue[16 * position +: 16];
          next_word_lanes[16 * lane +: 16] = residue[16 * position +: 16];
        end
        if (32'(offset) + position == lane + 4) begin
          next_word_lanes[16 * lane +: 16] = residue[16 * position +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (residue_valid) begin
      word_lanes <= next_word_lanes;
    end
    if (completing && word[1:0] == 2'd0 && word[4:2] != 3'd4) begin
      held <= complete_word[63:16];
    end
  end

  // a word boundary writes one history word, and with a nonzero rotation the first word of a site
  // waits for the lanes that close the site
  logic        enqueue;
  logic [1:0]  enqueue_site;
  logic [1:0]  enqueue_word;
  logic [63:0] enqueue_data;
  logic [63:0] final_lanes;
  logic [63:0] boundary_data;

  assign final_now   = last_group && rotation != 2'd0 && !completing;
  assign final_lanes = final_pending ? word_lanes : complete_word;

  always_comb begin
    boundary_data[15:0] = final_lanes[15:0];
    for (int lane = 1; lane < 4; lane++) begin
      if (2'(lane) < rotation) begin
        boundary_data[16 * lane +: 16] = final_lanes[16 * lane +: 16];
      end else begin
        boundary_data[16 * lane +: 16] = held[16 * (lane - 1) +: 16];
      end
    end
  end

  always_comb begin
    enqueue      = 1'b0;
    enqueue_site = word[3:2];
    enqueue_word = first_word + word[1:0];
    enqueue_data = complete_word;
    if (final_now || final_pending) begin
      enqueue      = sites[3];
      enqueue_site = 2'd3;
      enqueue_word = first_word;
      enqueue_data = boundary_data;
    end else if (completing) begin
      if (word[1:0] != 2'd0 || rotation == 2'd0) begin
        enqueue = sites[word[3:2]];
      end else if (word[4:2] != 3'd0) begin
        enqueue      = sites[2'(word[4:2] - 3'd1)];
        enqueue_site = 2'(word[4:2] - 3'd1);
        enqueue_data = boundary_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_pending  <= 1'b0;
      positions_done <= 1'b0;
    end else if (clear || record_start) begin
      final_pending  <= 1'b0;
      positions_done <= 1'b0;
    end else begin
      final_pending <= last_group && rotation != 2'd0 && completing;
      if (last_group) begin
        positions_done <= 1'b1;
      end
    end
  end

  // write queue of two words
  // filter writes come at most once in eight cycles, so two entries absorb their waits at every setting
  logic [1:0]  queue_count;
  logic [1:0]  entry_bank [2];
  logic [8:0]  entry_address [2];
  logic [63:0] entry_data [2];
  logic [2:0]  enqueue_bank_sum;
  logic [1:0]  enqueue_bank;
  logic [8:0]  enqueue_address;
  logic        dequeue;

  assign enqueue_bank_sum = {1'b0, first_bank} + {1'b0, enqueue_site};
  assign enqueue_bank     = (enqueue_bank_sum >= 3'd3) ? 2'(enqueue_bank_sum - 3'd3) : enqueue_bank_sum[1:0];
  assign enqueue_address  = {first_row + 7'(enqueue_bank_sum >= 3'd3), enqueue_word};
  assign dequeue          = queue_count != 2'd0 && array_write_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (clear || record_start) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(enqueue) - 2'(dequeue);
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue) begin
      entry_bank[0]    <= entry_bank[1];
      entry_address[0] <= entry_address[1];
      entry_data[0]    <= entry_data[1];
    end
    if (enqueue) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && dequeue)) begin
        entry_bank[0]    <= enqueue_bank;
        entry_address[0] <= enqueue_address;
        entry_data[0]    <= enqueue_data;
      end else begin
        entry_bank[1]    <= enqueue_bank;
        entry_address[1] <= enqueue_address;
        entry_data[1]    <= enqueue_data;
      end
    end
  end

  assign array_write_request = queue_count != 2'd0;
  assign array_write_bank    = entry_bank[0];
  assign array_write_address = entry_address[0];
  assign array_write_data    = entry_data[0];

  // busy from the record start to its last history write
  logic finishing;

  assign finishing    = positions_done && !final_pending
                     && (queue_count == 2'd0 || (queue_count == 2'd1 && array_write_grant));
  assign overlap_idle = !overlap_busy || finishing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overlap_busy <= 1'b0;
    end else if (clear) begin
      overlap_busy <= 1'b0;
    end else if (record_start) begin
      overlap_busy <= 1'b1;
    end else if (finishing) begin
      overlap_busy <= 1'b0;
    end
  end

endmodule
