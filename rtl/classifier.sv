module classifier (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             rec_valid,
  output logic             rec_ready,
  input  logic [8:0]       rec_channel,
  input  logic [15:0]      rec_sweep,
  input  logic [47:0]      rec_features,
  input  logic [383:0]     active_enable,
  input  logic [14:0]      accept_limit,
  input  logic [2:0]       move_shift,
  output logic             classifier_busy,
  output logic             event_push,
  output logic [47:0]      event_word,
  output logic             classify_lock,
  output logic [2:0]       classify_men,
  output logic [2:0]       classify_wen,
  output logic [2:0][8:0]  classify_addr,
  output logic [63:0]      classify_wdata,
  input  logic             classify_stall,
  input  logic [2:0][63:0] centroid_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN
  } state_t;

  state_t state;
  logic [3:0] step;

  // record
  logic [8:0]       channel;
  logic [15:0]      sweep;
  logic [3:0][11:0] features;
  logic [6:0]       channel_group;
  logic [1:0]       channel_bank;
  logic [2:0]       site_enabled;

  // candidate sites by bank
  logic [2:0]      bank_read;
  logic [2:0]      bank_candidate;
  logic [2:0][1:0] bank_position;
  logic [2:0][1:0] setup_position;
  logic [2:0][6:0] bank_group;

  // distance pipeline by bank
  logic [2:0][3:0][12:0] read_difference;
  logic [2:0][7:0]       read_count;
  logic [2:0][7:0]       read_spread;
  logic [2:0][3:0][12:0] difference_a;
  logic [2:0][7:0]       count_a;
  logic [2:0][7:0]       spread_a;
  logic [2:0]            candidate_a;
  logic [2:0][13:0]      distance_a;
  logic [3:0]            seed_live;

  // running minimum by bank
  logic [2:0]            found;
  logic [2:0][13:0]      best_distance;
  logic [2:0][3:0][12:0] best_difference;
  logic [2:0][7:0]       best_count;
  logic [2:0][7:0]       best_spread;
  logic [2:0][1:0]       best_unit;

  // winner across banks
  logic [2:0]       wins;
  logic             winner_found;
  logic [13:0]      winner_distance;
  logic [3:0][12:0] winner_difference;
  logic [7:0]       winner_count;
  logic [7:0]       winner_spread;
  logic [1:0]       winner_unit;
  logic [2:0]       winner_bank;
  logic [1:0]       winner_position;
  logic [6:0]       winner_group;

  // decision
  logic             accept;
  logic             seed_free;
  logic [1:0]       seed_unit;
  logic [3:0][12:0] move_step;
  logic [3:0][11:0] moved;
  logic [7:0]       next_count;
  logic [7:0]       spread_target;
  logic [8:0]       spread_difference;
  logic [8:0]       spread_step;
  logic [7:0]       next_spread;
  logic [9:0]       clipped_distance;
  logic [8:0]       event_site;
  logic [1:0]       event_unit;
  logic [22:0]      event_fields;

  // write-back
  logic        write_enable;
  logic [2:0]  write_bank;
  logic [8:0]  write_addr;
  logic [63:0] write_word;

  // enable lookup
  logic [385:0]      padded_enable;
  logic [11:0][33:0] enable_slices;
  logic [33:0]       enable_slice;
  logic [5:0]        slice_offset;

  logic [6:0] record_group;
  logic       capture;
  logic       running;
  logic       issuing;

  // control
  assign rec_ready       = (state == IDLE) && !clear;
  assign capture         = rec_valid && rec_ready;
  assign running         = (state == RUN);
  assign classifier_busy = (state != IDLE);
  assign issuing         = running && !clear;
  assign classify_lock   = issuing;
  assign event_push      = issuing && (step == 4'd10);

  // steps 0 to 3 request the reads, 3 to 6 take the differences, 4 to 7 keep the running minimum,
  // 8 picks the winner, 9 decides and 10 writes back and pushes the event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= 4'd0;
    end else if (clear) begin
      state <= IDLE;
      step  <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= RUN;
          step  <= 4'd0;
        end
        default: begin
          if (step == 4'd10) begin
            state <= IDLE;
            step  <= 4'd0;
          end else if (step != 4'd0 || !classify_stall) begin
            // only the first read can meet the second write of a supervisor pair
            step <= step + 4'd1;
          end
        end
      endcase
    end
  end

  // record capture, channel div 3 as (channel * 171) >> 9, exact below 512
  assign record_group = 7'((17'(rec_channel) * 17'd171) >> 9);

  always_ff @(posedge clk) begin
    if (capture) begin
      channel       <= rec_channel;
      sweep         <= rec_sweep;
      features      <= rec_features;
      channel_group <= record_group;
      channel_bank  <= 2'(rec_channel - 9'(record_group) * 9'd3);
    end
  end

  // a site beyond either end reads as disabled from the padding, sites c-1 to c+1 lie in one slice
  assign padded_enable = {1'b0, active_enable, 1'b0};

  always_comb begin
    for (int slice = 0; slice < 12; slice++) begin
      enable_slices[slice] = padded_enable[32*slice +: 34];
    end
  end

  assign enable_slice = enable_slices[rec_channel[8:5]];
  assign slice_offset = {1'b0, rec_channel[4:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      site_enabled <= 3'b000;
    end else if (capture) begin
      site_enabled[0] <= enable_slice[slice_offset];
      site_enabled[1] <= enable_slice[slice_offset + 6'd1];
      site_enabled[2] <= enable_slice[slice_offset + 6'd2];
    end
  end

  // bank mapping of sites c-1, c and c+1 (positions 0 to 2)
  always_comb begin
    case (channel_bank)
      2'd0:    setup_position = {2'd0, 2'd2, 2'd1};
      2'd1:    setup_position = {2'd2, 2'd1, 2'd0};
      default: setup_position = {2'd1, 2'd0, 2'd2};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read      <= 3'b000;
      bank_candidate <= 3'b000;
      bank_position  <= '0;
    end else if (state == SETUP) begin
      bank_position <= setup_position;
      for (int bank = 0; bank < 3; bank++) begin
        bank_read[bank]      <= (setup_position[bank] == 2'd1) || site_enabled[setup_position[bank]];
        bank_candidate[bank] <= site_enabled[setup_position[bank]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      for (int bank = 0; bank < 3; bank++) begin
        if (setup_position[bank] == 2'd0 && channel_bank == 2'd0) begin
          bank_group[bank] <= channel_group - 7'd1;
        end else if (setup_position[bank] == 2'd2 && channel_bank == 2'd2) begin
          bank_group[bank] <= channel_group + 7'd1;
        end else begin
          bank_group[bank] <= channel_group;
        end
      end
    end
  end

  // requests to the centroid banks
  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      if (step == 4'd10) begin
        classify_men[bank]  = issuing && write_enable && write_bank[bank];
        classify_wen[bank]  = issuing && write_enable && write_bank[bank];
        classify_addr[bank] = write_addr;
      end else begin
        classify_men[bank]  = issuing && (step < 4'd4) && bank_read[bank];
        classify_wen[bank]  = 1'b0;
        classify_addr[bank] = {bank_group[bank], step[1:0]};
      end
    end
  end

  assign classify_wdata = write_word;

  // difference to every unit read
  for (genvar bank = 0; bank < 3; bank++) begin : g_read
    for (genvar feature = 0; feature < 4; feature++) begin : g_feature
      assign read_difference[bank][feature] = 13'(signed'(features[feature])) - 13'(signed'(centroid_rdata[bank][12*feature +: 12]));
    end

    assign read_count[bank]  = centroid_rdata[bank][55:48];
    assign read_spread[bank] = centroid_rdata[bank][63:56];
  end

  always_ff @(posedge clk) begin
    if (running && step >= 4'd3 && step <= 4'd6) begin
      difference_a <= read_difference;
      count_a      <= read_count;
      spread_a     <= read_spread;
    end
  end

  for (genvar bank = 0; bank < 3; bank++) begin : g_distance
    l1_distance u_distance (
      .difference (difference_a[bank]),
      .distance   (distance_a[bank])
    );

    assign candidate_a[bank] = bank_candidate[bank] && (count_a[bank] != 8'd0);
  end

  // running minimum over units 0 to 3 in steps 4 to 7, the first of equal distances stays
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found     <= 3'b000;
      seed_live <= 4'b0000;
    end else if (running && step >= 4'd4 && step <= 4'd7) begin
      for (int bank = 0; bank < 3; bank++) begin
        if (step == 4'd4) begin
          found[bank] <= candidate_a[bank];
        end else begin
          found[bank] <= found[bank] || candidate_a[bank];
        end
      end
      seed_live[step[1:0]] <= (count_a[channel_bank] != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (running && step >= 4'd4 && step <= 4'd7) begin
      for (int bank = 0; bank < 3; bank++) begin
        if (candidate_a[bank] && (step == 4'd4 || !found[bank] || distance_a[bank] < best_distance[bank])) begin
          best_distance[bank]   <= distance_a[bank];
          best_difference[bank] <= difference_a[bank];
          best_count[bank]      <= count_a[bank];
          best_spread[bank]     <= spread_a[bank];
          best_unit[bank]       <= step[1:0];
        end
      end
    end
  end

  // across banks, ordered by distance and then by site
  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      wins[bank] = found[bank];
      for (int other = 0; other < 3; other++) begin
        if (other != bank && found[other] && {best_distance[other], bank_position[other]} < {best_distance[bank], bank_position[bank]}) begin
          wins[bank] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_found <= 1'b0;
      winner_bank  <= 3'b000;
    end else if (running && step == 4'd8) begin
      winner_found <= |found;
      winner_bank  <= wins;
    end
  end

  always_ff @(posedge clk) begin
    if (running && step == 4'd8) begin
      winner_distance   <= '0;
      winner_difference <= '0;
      winner_count      <= '0;
      winner_spread     <= '0;
      winner_unit       <= '0;
      winner_position   <= '0;
      winner_group      <= '0;
      for (int bank = 0; bank < 3; bank++) begin
        if (wins[bank]) begin
          winner_distance   <= best_distance[bank];
          winner_difference <= best_difference[bank];
          winner_count      <= best_count[bank];
          winner_spread     <= best_spread[bank];
          winner_unit       <= best_unit[bank];
          winner_position   <= bank_position[bank];
          winner_group      <= bank_group[bank];
        end
      end
    end
  end

  // accept, seed or leave unsorted
  assign accept    = winner_found && ({1'b0, winner_distance} <= accept_limit);
  assign seed_free = !(&seed_live);

  always_comb begin
    seed_unit = 2'd0;
    for (int unit = 3; unit >= 0; unit--) begin
      if (!seed_live[unit]) begin
        seed_unit = 2'(unit);
      end
    end
  end

  // moved centroid, c + ((f - c) >>> shift) written as f - (f - c) + ((f - c) >>> shift)
  for (genvar feature = 0; feature < 4; feature++) begin : g_move
    assign move_step[feature] = signed'(winner_difference[feature]) >>> move_shift;
    assign moved[feature]     = features[feature] - winner_difference[feature][11:0] + move_step[feature][11:0];
  end

  assign next_count        = (winner_count == 8'd255) ? 8'd255 : winner_count + 8'd1;
  assign spread_target     = (winner_distance[13:10] != 4'd0) ? 8'd255 : winner_distance[9:2];
  assign spread_difference = {1'b0, spread_target} - {1'b0, winner_spread};
  assign spread_step       = signed'(spread_difference) >>> move_shift;
  assign next_spread       = 8'({1'b0, winner_spread} + spread_step);

  assign clipped_distance = (!winner_found || winner_distance[13:10] != 4'd0) ? 10'd1023 : winner_distance[9:0];
  assign event_site       = accept ? channel + 9'(winner_position) - 9'd1 : channel;
  assign event_unit       = accept ? winner_unit : (seed_free ? seed_unit : 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_bank   <= 3'b000;
    end else if (running && step == 4'd9) begin
      write_enable <= accept || seed_free;
      if (accept) begin
        write_bank <= winner_bank;
      end else begin
        for (int bank = 0; bank < 3; bank++) begin
          write_bank[bank] <= (2'(bank) == channel_bank);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running && step == 4'd9) begin
      if (accept) begin
        write_addr <= {winner_group, winner_unit};
        write_word <= {next_spread, next_count, moved[3], moved[2], moved[1], moved[0]};
      end else begin
        write_addr <= {channel_group, seed_unit};
        write_word <= {8'd0, 8'd1, features[3], features[2], features[1], features[0]};
      end
      event_fields <= {event_site, event_unit, !accept && !seed_free, !accept && seed_free, clipped_distance};
    end
  end

  // sweep and channel hold until the next capture, after the push
  assign event_word = {sweep, channel, event_fields};

endmodule
