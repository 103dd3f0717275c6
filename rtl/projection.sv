module projection #(
  parameter int WINDOW_POSITIONS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         accept_samples,
  input  logic [3:0]   feature_shift,
  input  logic [3:0]   template_shift,

  input  logic         record_valid,
  input  logic [8:0]   record_channel,
  input  logic [15:0]  record_sweep,
  input  logic [3:0]   record_sites,
  input  logic [1:0]   record_bank,
  input  logic [6:0]   record_row,
  output logic         record_start,
  output logic [3:0]   record_slot,

  output logic         array_read_request,
  output logic [1:0]   array_read_bank,
  output logic [8:0]   array_read_address,
  input  logic         array_read_grant,
  input  logic [63:0]  array_read_data,

  output logic         sample_valid,
  output logic [WINDOW_POSITIONS*16-1:0] sample_data,
  output logic         template_valid,
  output logic [WINDOW_POSITIONS*16-1:0] template_data,
  input  logic         overlap_idle,
  input  logic         overlap_busy,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [8:0]   rec_channel,
  output logic [15:0]  rec_sweep,
  output logic [47:0]  rec_features,

  input  logic         host_basis_request,
  input  logic         host_basis_write,
  input  logic [5:0]   host_basis_addr,
  input  logic [63:0]  host_basis_wdata,
  output logic         host_basis_done,
  output logic [63:0]  host_basis_rdata,
  output logic         host_basis_refused,
  input  logic         basis_swap_request,
  output logic         basis_bank,
  output logic         swap_pending,

  output logic         basis_men,
  output logic         basis_wen,
  output logic         basis_ren,
  output logic [5:0]   basis_addr,
  output logic [63:0]  basis_din,
  input  logic [63:0]  basis_dout,

  input  logic         classifier_busy,
  output logic         array_clock_enable
);

  localparam int W = WINDOW_POSITIONS;
  localparam int STEPS = (64 + W - 1) / W;

  // the first reverse step waits until its features are out of the accumulators
  localparam int SETTLE_CYCLES = (W > 1) ? 3 : 2;

  typedef enum logic [1:0] {
    IDLE,
    FORWARD,
    SETTLE,
    REVERSE
  } state_t;

  state_t      state;
  logic [5:0]  step;
  logic [1:0]  settle_count;
  logic        basis_ready;
  logic        basis_busy;
  logic        record_active;
  logic        step_valid;
  logic        forward_step;
  logic        reverse_step;

  // record
  logic [3:0]  sites;
  logic [1:0]  first_bank;
  logic [6:0]  first_row;
  logic [1:0]  rotation;
  logic [1:0]  first_word;
  logic [8:0]  channel;
  logic [15:0] sweep_number;
  logic [3:0]  oldest_slot;

  // slot of sweep p-5, whose low two bits offset every window word
  assign oldest_slot  = record_sweep[3:0] + 4'd11;
  assign record_slot  = oldest_slot;
  // a record starts only once the classifier holds no features, so its reverse pass never waits
  assign record_start = record_valid && state == IDLE && overlap_idle && basis_ready && !rec_valid && !clear;

  always_ff @(posedge clk) begin
    if (record_start) begin
      sites        <= record_sites;
      first_bank   <= record_bank;
      first_row    <= record_row;
      rotation     <= oldest_slot[1:0];
      first_word   <= oldest_slot[3:2];
      channel      <= record_channel;
      sweep_number <= record_sweep;
    end
  end

  // four window words a site from the one holding sweep p-5, then a padding word
  logic [4:0]  slot;
  logic [4:0]  slot_previous;
  logic [6:0]  lane_next;
  logic [4:0]  consumed;
  logic        slot_open;
  logic        slot_zero;
  logic        slot_sent;
  logic [2:0]  site_bank_sum;

  assign consumed      = lane_next[6:2];
  assign slot_open     = state == FORWARD && slot <= 5'd16 && slot < consumed + 5'd4;
  assign slot_zero     = slot[4] || !sites[slot[3:2]];
  assign slot_sent    = slot_open && (slot_zero || array_read_grant);
  assign site_bank_sum = {1'b0, first_bank} + {1'b0, slot[3:2]};

  assign array_read_request = slot_open && !slot_zero;
  assign array_read_bank    = (site_bank_sum >= 3'd3) ? 2'(site_bank_sum - 3'd3) : site_bank_sum[1:0];
  assign array_read_address = {first_row + 7'(site_bank_sum >= 3'd3), first_word + slot[1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot          <= '0;
      slot_previous <= '0;
    end else if (clear || record_start) begin
      slot          <= '0;
      slot_previous <= '0;
    end else begin
      if (slot_sent) begin
        slot <= slot + 5'd1;
      end
      slot_previous <= slot;
    end
  end

  // words return three cycles after the grant
  logic [2:0]  return_valid;
  logic [2:0]  return_zero;
  logic [4:0]  return_slot [3];
  logic [63:0] return_data;
  logic [63:0] fifo [4];
  logic [47:0] deferred;
  logic [63:0] merged;
  logic        return_merge;
  logic        return_save;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else if (clear) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], slot_sent};
    end
  end

  always_ff @(posedge clk) begin
    if (slot_sent) begin
      return_zero[0] <= slot_zero;
      return_slot[0] <= slot;
    end
    return_zero[1] <= return_zero[0];
    return_zero[2] <= return_zero[1];
    return_slot[1] <= return_slot[0];
    return_slot[2] <= return_slot[1];
  end

  // the lanes before the rotation of a site's first word belong to the end of the previous site
  assign return_data  = return_zero[2] ? 64'd0 : array_read_data;
  assign return_merge = return_slot[2][1:0] == 2'd0 && return_slot[2] != 5'd0;
  assign return_save  = return_slot[2][1:0] == 2'd0 && return_slot[2] != 5'd16;

  always_comb begin
    merged = return_data;
    for (int lane = 0; lane < 3; lane++) begin
      if (return_merge && 2'(lane) < rotation) begin
        merged[16 * lane +: 16] = deferred[16 * lane +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid[2]) begin
      fifo[return_slot[2][1:0]] <= merged;
      if (return_save) begin
        deferred <= return_data[47:0];
      end
    end
  end

  // steps
  logic [4:0]  last_word;
  logic [4:0]  need_word;

  assign last_word     = 5'((lane_next + 7'(W - 1)) >> 2);
  assign need_word     = (last_word > 5'd16) ? 5'd16 : last_word;
  assign forward_step  = state == FORWARD && need_word < slot_previous;
  assign reverse_step  = state == REVERSE;
  assign step_valid    = forward_step || reverse_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      step            <= '0;
      settle_count    <= '0;
      lane_next       <= '0;
    end else if (clear) begin
      state           <= IDLE;
      step            <= '0;
      settle_count    <= '0;
      lane_next       <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (record_start) begin
            state     <= FORWARD;
            step      <= '0;
            lane_next <= {5'd0, oldest_slot[1:0]};
          end
        end
        FORWARD: begin
          if (forward_step) begin
            step      <= step + 6'd1;
            lane_next <= lane_next + 7'(W);
            if (step == 6'(STEPS - 1)) begin
              state        <= SETTLE;
              settle_count <= '0;
            end
          end
        end
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'(SETTLE_CYCLES - 1)) begin
            state <= REVERSE;
            step  <= '0;
          end
        end
        default: begin
          if (reverse_step) begin
            step <= step + 6'd1;
            if (step == 6'(STEPS - 1)) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // the basis word is read at the step, the samples are picked two cycles later, and both meet at
  // the multipliers in the third
  logic [2:0]  stage_valid;
  logic [2:0]  stage_forward;
  logic [2:0]  stage_first;
  logic [6:0]  stage_lane [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], step_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      stage_forward[0]  <= forward_step;
      stage_first[0]    <= step == 6'd0;
      stage_lane[0]     <= lane_next;
    end
    stage_forward[2:1]  <= stage_forward[1:0];
    stage_first[2:1]    <= stage_first[1:0];
    stage_lane[1]       <= stage_lane[0];
  end

  assign record_active = state != IDLE || stage_valid != 3'd0;

  // pick W samples from the two words that hold the step's lanes
  logic [4:0]         pick_word;
  logic [1:0]         pick_offset;
  logic [127:0]       pick_window;
  logic               pick;
  logic [W*16-1:0]    picked;
  logic [W*16-1:0]    window_samples;
  logic [47:0]        features_out;
  logic               features_load;

  assign pick        = stage_valid[1] && stage_forward[1];
  assign pick_word   = stage_lane[1][6:2];
  assign pick_offset = stage_lane[1][1:0];
  assign pick_window = {fifo[2'(pick_word + 5'd1)], fifo[pick_word[1:0]]};

  always_comb begin
    for (int position = 0; position < W; position++) begin
      picked[16 * position +: 16] = pick_window[16 * (32'(pick_offset) + position) +: 16];
    end
  end

  generate
    if (STEPS * W > 64) begin : g_overrun
      // the last step of three positions runs two past the window, and those read as zero
      localparam int OVERRUN = STEPS * W - 64;

      always_comb begin
        if (stage_lane[1] - {5'd0, rotation} == 7'((STEPS - 1) * W)) begin
          window_samples = {{OVERRUN * 16{1'b0}}, picked[(W - OVERRUN) * 16 - 1:0]};
        end else begin
          window_samples = picked;
        end
      end
    end else begin : g_exact
      assign window_samples = picked;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (pick) begin
      sample_data <= window_samples;
    end
  end

  // features are loaded for the classifier as the first reverse step reaches the pick stage
  assign features_load = stage_valid[1] && !stage_forward[1] && stage_first[1];

  assign sample_valid = stage_valid[2] && stage_forward[2];

  logic [W*32-1:0] coefficients;
  logic            array_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (clear) begin
      rec_valid <= 1'b0;
    end else if (features_load) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (features_load) begin
      rec_features <= features_out;
      rec_channel  <= channel;
      rec_sweep    <= sweep_number;
    end
  end

  feature_array #(
    .WINDOW_POSITIONS (W)
  ) u_array (
    .clk                  (clk),
    .rst_n                (rst_n),
    .clear                (clear),
    .feature_shift        (feature_shift),
    .template_shift       (template_shift),
    .operand_valid        (stage_valid[2]),
    .operand_forward      (stage_forward[2]),
    .operand_first        (stage_first[2]),
    .operand_samples      (sample_data),
    .operand_coefficients (coefficients),
    .operand_features     (rec_features),
    .features_out         (features_out),
    .template_valid       (template_valid),
    .template_data        (template_data),
    .busy                 (array_busy)
  );

  basis_port #(
    .WINDOW_POSITIONS (W)
  ) u_basis (
    .clk                (clk),
    .rst_n              (rst_n),
    .accept_samples     (accept_samples),
    .step_valid         (step_valid),
    .step_index         (step),
    .record_active      (record_active),
    .coefficients       (coefficients),
    .basis_ready        (basis_ready),
    .basis_busy         (basis_busy),
    .host_basis_request (host_basis_request),
    .host_basis_write   (host_basis_write),
    .host_basis_addr    (host_basis_addr),
    .host_basis_wdata   (host_basis_wdata),
    .host_basis_done    (host_basis_done),
    .host_basis_rdata   (host_basis_rdata),
    .host_basis_refused (host_basis_refused),
    .basis_swap_request (basis_swap_request),
    .basis_bank         (basis_bank),
    .swap_pending       (swap_pending),
    .basis_men          (basis_men),
    .basis_wen          (basis_wen),
    .basis_ren          (basis_ren),
    .basis_addr         (basis_addr),
    .basis_din          (basis_din),
    .basis_dout         (basis_dout)
  );

  // the array clock runs while a released record waits or anything of the array path is in flight
  assign array_clock_enable = record_valid || record_active || array_busy || rec_valid || overlap_busy
                           || classifier_busy || basis_busy;

endmodule
