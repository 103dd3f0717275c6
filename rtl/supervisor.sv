module supervisor (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         supervisor_enable,
  input  logic [15:0]  supervisor_interval,
  input  logic [14:0]  merge_limit,
  input  logic [7:0]   split_limit,
  input  logic         adc_running,
  input  logic [383:0] active_enable,
  output logic         supervisor_clock_enable,
  output logic         supervisor_visit,
  output logic         supervisor_request,
  output logic         supervisor_write,
  output logic [1:0]   supervisor_bank,
  output logic [8:0]   supervisor_addr,
  output logic [63:0]  supervisor_wdata,
  input  logic         supervisor_grant,
  input  logic         supervisor_read_valid,
  input  logic [63:0]  supervisor_rdata,
  input  logic         supervisor_discard
);

  typedef enum logic [2:0] {
    IDLE,
    SEEK,
    READ,
    SEARCH,
    WRITE_FIRST,
    WRITE_SECOND
  } state_t;

  state_t state;

  // pacing
  logic [15:0] pace_count;
  logic [15:0] pace_limit;
  logic        visit_due;
  logic        visit_start;

  // site pointer
  logic [8:0] site;
  logic [1:0] site_bank;
  logic [6:0] site_group;
  logic [8:0] seek_count;
  logic       advance;

  // units of the visited site
  logic [3:0][63:0] unit_word;
  logic [3:0]       live;
  logic [2:0]       read_unit;
  logic [1:0]       return_unit;
  logic             read_return;

  // merge search over the pairs in order
  logic [1:0]       first_unit;
  logic [1:0]       second_unit;
  logic             search_evaluate;
  logic [3:0][12:0] unit_difference;
  logic [3:0][12:0] pair_difference;
  logic             pair_live;
  logic [13:0]      pair_distance;
  logic             merge_hit;
  logic [63:0]      first_word;
  logic [63:0]      second_word;

  // split choice
  logic [3:0] split_ready;
  logic [1:0] split_unit;
  logic [1:0] free_unit;
  logic       split_found;
  logic       split_change;

  // new words
  logic [3:0][11:0] merged_feature;
  logic [8:0]       merged_count_sum;
  logic [7:0]       merged_count;
  logic [7:0]       merged_spread;
  logic [12:0]      split_low;
  logic [12:0]      split_high;
  logic [11:0]      low_feature;
  logic [11:0]      high_feature;
  logic [63:0]      new_first;
  logic [63:0]      new_second;

  // pacing on the free clock
  assign pace_limit  = (supervisor_interval[15:8] == 8'd0) ? 16'd255 : supervisor_interval - 16'd1;
  assign visit_due   = (pace_count >= pace_limit);
  assign visit_start = visit_due && supervisor_enable && adc_running && !clear && (state == IDLE);

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      pace_count <= 16'd0;
    end else if (clear || visit_start) begin
      pace_count <= 16'd0;
    end else if (!visit_due) begin
      pace_count <= pace_count + 16'd1;
    end
  end

  // the gate also opens under clear so that the site pointer returns to zero
  assign supervisor_clock_enable = visit_start || (state != IDLE) || clear;

  // visit sequence
  assign advance = (state == SEEK && !active_enable[site])
                || (state == SEARCH && search_evaluate && !merge_hit && first_unit == 2'd2 && !split_found && !supervisor_discard && !clear)
                || (state == WRITE_SECOND && supervisor_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (visit_start) begin
            state <= SEEK;
          end
        end
        SEEK: begin
          if (clear) begin
            state <= IDLE;
          end else if (active_enable[site]) begin
            state <= READ;
          end else if (seek_count == 9'd383) begin
            state <= IDLE;
          end
        end
        READ: begin
          if (clear || supervisor_discard) begin
            state <= IDLE;
          end else if (read_return && return_unit == 2'd3) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (clear || supervisor_discard) begin
            state <= IDLE;
          end else if (search_evaluate && merge_hit) begin
            state <= WRITE_FIRST;
          end else if (search_evaluate && first_unit == 2'd2 && split_found) begin
            state <= WRITE_FIRST;
          end else if (search_evaluate && first_unit == 2'd2) begin
            state <= IDLE;
          end
        end
        WRITE_FIRST: begin
          if (supervisor_grant) begin
            state <= WRITE_SECOND;
          end else if (clear || supervisor_discard) begin
            state <= IDLE;
          end
        end
        default: begin
          if (supervisor_grant) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // round robin over the sites, kept as bank and group as well
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      site       <= 9'd0;
      site_bank  <= 2'd0;
      site_group <= 7'd0;
    end else if (clear && state != WRITE_SECOND) begin
      site       <= 9'd0;
      site_bank  <= 2'd0;
      site_group <= 7'd0;
    end else if (advance) begin
      if (site == 9'd383) begin
        site       <= 9'd0;
        site_bank  <= 2'd0;
        site_group <= 7'd0;
      end else if (site_bank == 2'd2) begin
        site       <= site + 9'd1;
        site_bank  <= 2'd0;
        site_group <= site_group + 7'd1;
      end else begin
        site      <= site + 9'd1;
        site_bank <= site_bank + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seek_count <= 9'd0;
    end else if (state == IDLE) begin
      seek_count <= 9'd0;
    end else if (state == SEEK) begin
      seek_count <= seek_count + 9'd1;
    end
  end

  // reads of the four units, a late return of a discarded visit finds no read of this one granted yet
  assign read_return = supervisor_read_valid && ({1'b0, return_unit} < read_unit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_unit   <= 3'd0;
      return_unit <= 2'd0;
    end else if (state != READ) begin
      read_unit   <= 3'd0;
      return_unit <= 2'd0;
    end else begin
      if (supervisor_grant) begin
        read_unit <= read_unit + 3'd1;
      end
      if (read_return) begin
        return_unit <= return_unit + 2'd1;
      end
    end
  end

  // a visit counts from the grant of its first read
  assign supervisor_visit = (state == READ && read_unit != 3'd0) || state == SEARCH || state == WRITE_FIRST || state == WRITE_SECOND;

  assign supervisor_request = (state == READ && !read_unit[2]) || state == WRITE_FIRST || state == WRITE_SECOND;
  assign supervisor_write   = (state == WRITE_FIRST || state == WRITE_SECOND);
  assign supervisor_bank    = site_bank;

  always_comb begin
    case (state)
      READ:         supervisor_addr = {site_group, read_unit[1:0]};
      WRITE_SECOND: supervisor_addr = {site_group, second_unit};
      default:      supervisor_addr = {site_group, first_unit};
    endcase
  end

  assign supervisor_wdata = (state == WRITE_SECOND) ? new_second : new_first;

  // unit words as read, both writes of a change are formed from them
  assign first_word  = unit_word[first_unit];
  assign second_word = unit_word[second_unit];

  always_ff @(posedge clk) begin
    if (state == READ && read_return) begin
      unit_word[return_unit] <= supervisor_rdata;
    end
  end

  for (genvar unit = 0; unit < 4; unit++) begin : g_live
    assign live[unit] = (unit_word[unit][55:48] != 8'd0);
  end

  // pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3), each one cycle to subtract and one to judge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_unit      <= 2'd0;
      second_unit     <= 2'd1;
      search_evaluate <= 1'b0;
      split_change    <= 1'b0;
    end else if (state == READ) begin
      first_unit      <= 2'd0;
      second_unit     <= 2'd1;
      search_evaluate <= 1'b0;
      split_change    <= 1'b0;
    end else if (state == SEARCH) begin
      search_evaluate <= !search_evaluate;
      if (search_evaluate && !merge_hit) begin
        if (first_unit == 2'd2) begin
          first_unit   <= split_unit;
          second_unit  <= free_unit;
          split_change <= 1'b1;
        end else if (second_unit == 2'd3) begin
          first_unit  <= first_unit + 2'd1;
          second_unit <= first_unit + 2'd2;
        end else begin
          second_unit <= second_unit + 2'd1;
        end
      end
    end
  end

  for (genvar feature = 0; feature < 4; feature++) begin : g_pair
    assign unit_difference[feature] = 13'(signed'(second_word[12*feature +: 12])) - 13'(signed'(first_word[12*feature +: 12]));
  end

  always_ff @(posedge clk) begin
    if (state == SEARCH && !search_evaluate) begin
      pair_difference <= unit_difference;
      pair_live       <= live[first_unit] && live[second_unit];
    end
  end

  l1_distance u_distance (
    .difference (pair_difference),
    .distance   (pair_distance)
  );

  assign merge_hit = pair_live && ({1'b0, pair_distance} <= merge_limit);

  // split candidate and free unit, both the first in unit order
  for (genvar unit = 0; unit < 4; unit++) begin : g_split
    assign split_ready[unit] = (unit_word[unit][63:56] > split_limit) && (unit_word[unit][55:49] != 7'd0);
  end

  always_comb begin
    split_unit = 2'd0;
    free_unit  = 2'd0;
    for (int unit = 3; unit >= 0; unit--) begin
      if (split_ready[unit]) begin
        split_unit = 2'(unit);
      end
      if (!live[unit]) begin
        free_unit = 2'(unit);
      end
    end
  end

  assign split_found = (|split_ready) && !(&live);

  // merge of the second unit into the first
  for (genvar feature = 0; feature < 4; feature++) begin : g_merge
    assign merged_feature[feature] = first_word[12*feature +: 12] + 12'(signed'(pair_difference[feature]) >>> 1);
  end

  assign merged_count_sum = 9'(first_word[55:48]) + 9'(second_word[55:48]);
  assign merged_count     = merged_count_sum[8] ? 8'd255 : merged_count_sum[7:0];
  assign merged_spread    = (first_word[63:56] > second_word[63:56]) ? first_word[63:56] : second_word[63:56];

  // split along feature 0 by the spread
  assign split_low    = 13'(signed'(first_word[11:0])) - 13'(first_word[63:56]);
  assign split_high   = 13'(signed'(first_word[11:0])) + 13'(first_word[63:56]);
  assign low_feature  = (split_low[12] && !split_low[11]) ? 12'h800 : split_low[11:0];
  assign high_feature = (!split_high[12] && split_high[11]) ? 12'h7FF : split_high[11:0];

  always_comb begin
    if (split_change) begin
      new_first  = {1'b0, first_word[63:57], 1'b0, first_word[55:49], first_word[47:12], low_feature};
      new_second = {1'b0, first_word[63:57], first_word[55:48] - {1'b0, first_word[55:49]}, first_word[47:12], high_feature};
    end else begin
      new_first  = {merged_spread, merged_count, merged_feature[3], merged_feature[2], merged_feature[1], merged_feature[0]};
      new_second = 64'd0;
    end
  end

endmodule
