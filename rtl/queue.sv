module queue #(
  parameter int WINDOW_POSITIONS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         clear,

  input  logic         det_valid,
  input  logic [8:0]   det_channel,
  input  logic [15:0]  det_sweep,
  input  logic         history_gap,
  input  logic         gap_pending,
  input  logic [383:0] active_enable,

  input  logic [15:0]  written_sweep,
  input  logic [8:0]   written_channel,
  input  logic [8:0]   written_age,

  output logic         record_valid,
  output logic [8:0]   record_channel,
  output logic [15:0]  record_sweep,
  output logic [3:0]   record_sites,
  output logic [1:0]   record_bank,
  output logic [6:0]   record_row,
  input  logic         record_start,

  output logic         count_drop_late,
  output logic         count_drop_full,
  output logic         gap_drop_valid,
  output logic [9:0]   gap_drop_count,

  output logic         queue_men,
  output logic         queue_wen,
  output logic         queue_ren,
  output logic [7:0]   queue_addr,
  output logic [31:0]  queue_din,
  output logic [31:0]  queue_bm,
  // the top five bits of a queue word are never written
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  queue_dout
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int SPIKE_CYCLES = (192 / WINDOW_POSITIONS > 65) ? 192 / WINDOW_POSITIONS : 65;
  localparam int START_SLOTS  = (SPIKE_CYCLES + 9) / 10 + 1;
  localparam int CAPACITY     = 768;

  localparam logic signed [11:0] START_LIMIT = 12'(START_SLOTS);

  typedef enum logic [2:0] {
    HEAD_EMPTY,
    HEAD_FETCH,
    HEAD_SITES,
    HEAD_LIMITS,
    HEAD_CHECK,
    HEAD_READY
  } head_state_t;

  head_state_t head_state;
  logic [1:0]  fetch_wait;
  logic [1:0]  site_count;

  logic [7:0]  tail_word;
  logic [1:0]  tail_lane;
  logic [7:0]  head_word;
  logic [1:0]  head_lane;
  logic [9:0]  queued;

  // each table entry holds a sweep and the position of its first record
  // queued sweeps lie within about a dozen of the newest, so five bits of each rebuild it
  logic [4:0]  table_sweep [16];
  logic [9:0]  table_start [16];
  logic [3:0]  table_head;
  logic [3:0]  table_tail;
  logic [4:0]  table_used;
  logic [15:0] tail_sweep;

  logic        write_pending;
  logic [7:0]  write_word;
  logic [1:0]  write_lane;
  logic [8:0]  write_channel;

  logic        drop_late;
  logic        pop;
  logic        restart;

  assign restart = clear || history_gap;
  assign pop     = record_start || drop_late;

  // control clock
  // The head state, the port enables, the lane and the counter pulses move only with a detection,
  // a restart, a queued record or a head record on its way, so the gate is closed on an empty queue.
  logic control_clock_enable;
  logic control_clock;

  assign control_clock_enable = det_valid || restart || write_pending || queue_men || queued != 10'd0
                             || head_state != HEAD_EMPTY || count_drop_late || count_drop_full || gap_drop_valid;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clock)
  );

  // admission
  logic same_sweep;
  logic memory_full;
  logic table_full;
  logic admit;
  logic admit_new;

  assign same_sweep  = table_used != 5'd0 && det_sweep == tail_sweep;
  assign memory_full = queued == 10'(CAPACITY);
  assign table_full  = table_used == 5'd16;
  assign admit       = det_valid && !restart && !memory_full && (same_sweep || !table_full);
  assign admit_new   = admit && !same_sweep;

  // the head sweep ends when the next record belongs to the following entry
  logic [7:0] next_head_word;
  logic [1:0] next_head_lane;
  logic       head_exhausted;

  assign next_head_lane = (head_lane == 2'd2) ? 2'd0 : head_lane + 2'd1;
  assign next_head_word = (head_lane == 2'd2) ? head_word + 8'd1 : head_word;
  assign head_exhausted = (table_used == 5'd1) ? (queued == 10'd1 && !(admit && same_sweep))
                                               : ({next_head_word, next_head_lane} == table_start[table_head + 4'd1]);

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      tail_lane <= '0;
    end else if (restart) begin
      tail_lane <= '0;
    end else if (admit) begin
      tail_lane <= (tail_lane == 2'd2) ? 2'd0 : tail_lane + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_word  <= '0;
      head_word  <= '0;
      head_lane  <= '0;
      queued     <= '0;
      table_head <= '0;
      table_tail <= '0;
      table_used <= '0;
    end else if (restart) begin
      tail_word  <= '0;
      head_word  <= '0;
      head_lane  <= '0;
      queued     <= '0;
      table_head <= '0;
      table_tail <= '0;
      table_used <= '0;
    end else begin
      if (admit && tail_lane == 2'd2) begin
        tail_word <= tail_word + 8'd1;
      end

      if (admit_new) begin
        table_tail <= table_tail + 4'd1;
      end

      if (pop) begin
        head_word <= next_head_word;
        head_lane <= next_head_lane;
        if (head_exhausted) begin
          table_head <= table_head + 4'd1;
        end
      end

      if (admit != pop) begin
        queued <= queued + 10'(admit) - 10'(pop);
      end

      if (admit_new != (pop && head_exhausted)) begin
        table_used <= table_used + 5'(admit_new) - 5'(pop && head_exhausted);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit_new) begin
      table_sweep[table_tail] <= det_sweep[4:0];
      table_start[table_tail] <= {tail_word, tail_lane};
      tail_sweep              <= det_sweep;
    end
  end

  // record memory writes go out one cycle after admission and take the port first
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= admit;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      write_word    <= tail_word;
      write_lane    <= tail_lane;
      write_channel <= det_channel;
    end
  end

  logic fetch;

  assign fetch = head_state == HEAD_EMPTY && queued != 10'd0 && !write_pending && !restart;

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      queue_men <= 1'b0;
      queue_wen <= 1'b0;
      queue_ren <= 1'b0;
    end else begin
      queue_men <= write_pending || fetch;
      queue_wen <= write_pending;
      queue_ren <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (write_pending) begin
      queue_addr <= write_word;
      queue_din  <= {5'd0, {3{write_channel}}};
      queue_bm   <= {5'd0, {9{write_lane == 2'd2}}, {9{write_lane == 2'd1}}, {9{write_lane == 2'd0}}};
    end else if (fetch) begin
      queue_addr <= head_word;
    end
  end

  // head record
  logic [8:0] fetched_channel;
  logic [8:0] first_site;

  always_comb begin
    case (head_lane)
      2'd1:    fetched_channel = queue_dout[17:9];
      2'd2:    fetched_channel = queue_dout[26:18];
      default: fetched_channel = queue_dout[8:0];
    endcase
  end

  // window sites w0 to w0+3 with w0 = min(max(c-1, 0), 380)
  always_comb begin
    if (fetched_channel == 9'd0) begin
      first_site = 9'd0;
    end else if (fetched_channel > 9'd381) begin
      first_site = 9'd380;
    end else begin
      first_site = fetched_channel - 9'd1;
    end
  end

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      head_state <= HEAD_EMPTY;
      fetch_wait <= '0;
      site_count <= '0;
    end else if (restart) begin
      head_state <= HEAD_EMPTY;
      fetch_wait <= '0;
      site_count <= '0;
    end else begin
      case (head_state)
        HEAD_EMPTY: begin
          if (fetch) begin
            head_state <= HEAD_FETCH;
            fetch_wait <= '0;
          end
        end
        HEAD_FETCH: begin
          fetch_wait <= fetch_wait + 2'd1;
          site_count <= '0;
          if (fetch_wait == 2'd2) begin
            head_state <= HEAD_SITES;
          end
        end
        HEAD_SITES: begin
          site_count <= site_count + 2'd1;
          if (site_count == 2'd3) begin
            head_state <= HEAD_LIMITS;
          end
        end
        HEAD_LIMITS: begin
          head_state <= HEAD_CHECK;
        end
        HEAD_CHECK: begin
          head_state <= HEAD_READY;
        end
        default: begin
          if (pop) begin
            head_state <= HEAD_EMPTY;
          end
        end
      endcase
    end
  end

  logic [8:0]  head_first_site;
  logic [8:0]  lookup_site;
  logic [1:0]  site_bank;
  logic [6:0]  site_row;

  site_location u_location (
    .channel (head_first_site),
    .bank    (site_bank),
    .row     (site_row)
  );

  always_ff @(posedge clk) begin
    if (head_state == HEAD_FETCH && fetch_wait == 2'd2) begin
      record_channel  <= fetched_channel;
      head_first_site <= first_site;
      lookup_site     <= first_site;
      record_sweep    <= tail_sweep - {11'd0, tail_sweep[4:0] - table_sweep[table_head]};
    end

    // the enable map is looked up one window site a cycle
    if (head_state == HEAD_SITES) begin
      lookup_site  <= lookup_site + 9'd1;
      record_sites <= {active_enable[lookup_site], record_sites[3:1]};
      record_bank  <= site_bank;
      record_row   <= site_row;
    end
  end

  // highest and lowest enabled window site
  logic [8:0] high_site;
  logic [8:0] low_site;

  always_ff @(posedge clk) begin
    if (head_state == HEAD_LIMITS) begin
      if (record_sites[3]) begin
        high_site <= head_first_site + 9'd3;
      end else if (record_sites[2]) begin
        high_site <= head_first_site + 9'd2;
      end else if (record_sites[1]) begin
        high_site <= head_first_site + 9'd1;
      end else begin
        high_site <= head_first_site;
      end
      if (record_sites[0]) begin
        low_site <= head_first_site;
      end else if (record_sites[1]) begin
        low_site <= head_first_site + 9'd1;
      end else if (record_sites[2]) begin
        low_site <= head_first_site + 9'd2;
      end else begin
        low_site <= head_first_site + 9'd3;
      end
    end
  end

  // release and deadline, judged every cycle against the last history write
  logic [15:0]        release_distance;
  logic signed [11:0] remaining_slots;
  logic               released_now;
  logic               late_now;
  logic               released;
  logic               late;

  assign release_distance = written_sweep - record_sweep - 16'd10;
  assign remaining_slots  = (release_distance == 16'd0 ? 12'd384 : 12'd0) + {3'd0, low_site}
                          - {3'd0, written_channel} - {3'd0, written_age};

  assign released_now = !release_distance[15]
                     && (release_distance != 16'd0 || written_channel >= high_site);

  always_comb begin
    if (release_distance[15]) begin
      late_now = 1'b0;
    end else if (release_distance > 16'd1) begin
      late_now = 1'b1;
    end else begin
      late_now = remaining_slots < START_LIMIT;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
      late     <= 1'b0;
    end else begin
      released <= released_now;
      late     <= late_now;
    end
  end

  // While a gap is on its way from the port the head record stays, to be dropped by the gap. The
  // first frame after a restart can be written before the gap arrives, and would release the record
  // or make it late from a sweep after the gap.
  assign record_valid = head_state == HEAD_READY && released && !late && !gap_pending && !restart;
  assign drop_late    = head_state == HEAD_READY && late && !gap_pending;

  // counter pulses
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      count_drop_late <= 1'b0;
      count_drop_full <= 1'b0;
      gap_drop_valid  <= 1'b0;
    end else begin
      count_drop_late <= drop_late && !restart;
      count_drop_full <= det_valid && !restart && !admit;
      gap_drop_valid  <= restart;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_drop_count <= '0;
    end else if (restart) begin
      gap_drop_count <= queued + 10'(det_valid);
    end
  end

  // the control gate closes only on an empty queue with nothing to load
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) control_clock_enable
    || (!admit && !fetch && !pop && head_state == HEAD_EMPTY
        && {write_pending, queue_men, queue_wen, queue_ren, count_drop_late, count_drop_full, gap_drop_valid} == 7'd0));
  // verilator lint_on SYNCASYNCNET

endmodule
