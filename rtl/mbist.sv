module mbist (
  input  logic        clk,
  input  logic        bist_clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        clock_enable,
  output logic        init_done,
  output logic        memory_test_active,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [9:0]  bist_fail,
  output logic        bist_en,
  output logic        bist_hold,
  output logic [9:0]  bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [19:0] bist_background,
  input  logic [63:0] filter_dout,
  input  logic [63:0] history0_dout,
  input  logic [63:0] history1_dout,
  input  logic [63:0] history2_dout,
  input  logic [63:0] centroid0_dout,
  input  logic [63:0] centroid1_dout,
  input  logic [63:0] centroid2_dout,
  input  logic [63:0] basis_dout,
  input  logic [31:0] queue_dout,
  input  logic [47:0] event_dout
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ENTER,
    STATE_SETTLE,
    STATE_RUN,
    STATE_LEAVE,
    STATE_DRAIN,
    STATE_EXIT
  } state_t;

  state_t      state;
  logic        init_pass;
  logic        start_pending;
  logic        running;
  logic [2:0]  element;
  logic        second_op;
  logic        descending;
  logic        two_ops;
  logic        write_op;
  logic        last_address;
  logic        last_op;
  logic        last_element;
  logic [2:0]  next_element;
  logic        next_background;
  logic        read_value;
  logic        small_ok;
  logic        basis_ok;
  logic [9:0]  check_access;
  logic [9:0]  check_load;
  logic        expected_access;
  logic        expected_load;
  logic [9:0]  mismatch;
  logic [9:0]  mismatch_seen;

  // start request and clock enable, on the free clock
  assign running = state != STATE_IDLE;

  // The initialization pass is requested here by the reset, so the test
  // clock starts even if the gated registers came up idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b1;
    end else if (running) begin
      start_pending <= 1'b0;
    end else if (start && init_done) begin
      start_pending <= 1'b1;
    end
  end

  assign clock_enable       = start_pending | running;
  assign memory_test_active = start_pending | running;
  assign bist_busy          = (start_pending & init_done) | (running & ~init_pass);

  // march element decode
  // The elements are w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down and
  // r0 up. The initialization pass runs the first element alone.
  assign two_ops      = element != 3'd0 && element != 3'd5;
  assign descending   = element == 3'd3 || element == 3'd4;
  assign write_op     = element == 3'd0 || (two_ops && second_op);
  assign read_value   = element == 3'd2 || element == 3'd4;
  assign last_address = descending ? bist_addr == 9'd0 : bist_addr == 9'd511;
  assign last_op      = !two_ops || second_op;
  assign last_element = init_pass || element == 3'd5;
  assign next_element = element + 3'd1;

  // the next element writes ones after reading zeros
  assign next_background = next_element == 3'd1 || next_element == 3'd3;

  // sequencer, on the test clock
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= STATE_IDLE;
      init_pass <= 1'b1;
      init_done <= 1'b0;
      bist_done <= 1'b0;
      bist_en   <= 1'b0;
      bist_hold <= 1'b1;
      element   <= 3'd0;
      second_op <= 1'b0;
      bist_addr <= 9'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_pending) begin
            state     <= STATE_ENTER;
            init_pass <= !init_done;
            bist_done <= 1'b0;
            bist_hold <= 1'b1;
          end
        end

        STATE_ENTER: begin
          state     <= STATE_SETTLE;
          bist_en   <= 1'b1;
          element   <= 3'd0;
          second_op <= 1'b0;
          bist_addr <= 9'd0;
        end

        STATE_SETTLE: begin
          state <= STATE_RUN;
        end

        STATE_RUN: begin
          second_op <= two_ops && !second_op;

          if (last_op) begin
            if (!last_address) begin
              bist_addr <= descending ? bist_addr - 9'd1 : bist_addr + 9'd1;
            end else if (last_element) begin
              state <= STATE_LEAVE;
            end else begin
              element   <= next_element;
              bist_addr <= (next_element == 3'd3 || next_element == 3'd4) ? 9'd511 : 9'd0;
            end
          end
        end

        STATE_LEAVE: begin
          state   <= STATE_DRAIN;
          bist_en <= 1'b0;
        end

        // the last read's compare result reaches the failure flags
        STATE_DRAIN: begin
          state <= STATE_EXIT;
        end

        default: begin
          state     <= STATE_IDLE;
          bist_hold <= 1'b0;
          init_done <= 1'b1;
          bist_done <= !init_pass;
        end
      endcase
    end
  end

  // access decode
  // Macros shallower than 512 words sit out the addresses beyond their depth.
  assign small_ok = !bist_addr[8];
  assign basis_ok = bist_addr[8:6] == 3'd0;
  assign bist_wen = write_op;
  assign bist_ren = !write_op;

  always_comb begin
    bist_men    = 10'd0;

    if (state == STATE_RUN) begin
      bist_men[6:0] = 7'h7F;
      bist_men[7]   = basis_ok;
      bist_men[8]   = small_ok;
      bist_men[9]   = small_ok;
    end
  end

  // data backgrounds, two registers placed at each macro
  // The twenty registers hold the same value, so they are kept to stop
  // synthesis from merging them into one that would reach across the die.
  for (genvar register_index = 0; register_index < 20; register_index++) begin : g_background
    logic background;

    (* keep *) always_ff @(posedge bist_clk or negedge rst_n) begin
      if (!rst_n) begin
        background <= 1'b0;
      end else if (state == STATE_ENTER) begin
        background <= 1'b0;
      end else if (state == STATE_RUN && last_op && last_address && !last_element) begin
        background <= next_background;
      end
    end

    assign bist_background[register_index] = background;
  end

  // compare, two cycles after each read
  // The result is registered before it joins the failure flags, because the
  // reduction from a macro's output register and the wire across the die to
  // the flags do not fit in one cycle. The drain state waits for the last one.
  assign mismatch[0] = expected_load ? ~&filter_dout    : |filter_dout;
  assign mismatch[1] = expected_load ? ~&history0_dout  : |history0_dout;
  assign mismatch[2] = expected_load ? ~&history1_dout  : |history1_dout;
  assign mismatch[3] = expected_load ? ~&history2_dout  : |history2_dout;
  assign mismatch[4] = expected_load ? ~&centroid0_dout : |centroid0_dout;
  assign mismatch[5] = expected_load ? ~&centroid1_dout : |centroid1_dout;
  assign mismatch[6] = expected_load ? ~&centroid2_dout : |centroid2_dout;
  assign mismatch[7] = expected_load ? ~&basis_dout     : |basis_dout;
  assign mismatch[8] = expected_load ? ~&queue_dout     : |queue_dout;
  assign mismatch[9] = expected_load ? ~&event_dout     : |event_dout;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_access    <= 10'd0;
      check_load      <= 10'd0;
      expected_access <= 1'b0;
      expected_load   <= 1'b0;
      mismatch_seen   <= 10'd0;
      bist_fail       <= 10'd0;
    end else begin
      check_access    <= bist_ren ? bist_men : 10'd0;
      check_load      <= check_access;
      expected_access <= read_value;
      expected_load   <= expected_access;
      mismatch_seen   <= check_load & mismatch;

      if (state == STATE_IDLE && start_pending) begin
        bist_fail <= 10'd0;
      end else begin
        bist_fail <= bist_fail | mismatch_seen;
      end
    end
  end

endmodule
