module adc_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         adc_clk,
  input  logic         adc_rst_n,
  input  logic         adc_frame,
  input  logic [9:0]   adc_data,

  input  logic         port_reset,
  input  logic         accept_samples,
  input  logic         clear,
  input  logic [383:0] enable_map,
  output logic [383:0] active_enable,

  output logic         frontend_clock_enable,
  output logic         slot_valid,
  output logic         slot_bubble,
  output logic         slot_enabled,
  output logic         slot_admissible,
  output logic [8:0]   slot_channel,
  output logic [9:0]   slot_sample,

  output logic [15:0]  sweep,
  output logic         history_gap,
  output logic         history_valid,
  output logic         adc_running,
  output logic         port_halted,
  output logic         gap_pending
);

  localparam logic [8:0] CHANNELS = 9'd384;

  // capture on the falling digitizer edge
  logic       capture_frame;
  logic [9:0] capture_data;
  logic       capture_toggle;

  always_ff @(negedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      capture_frame  <= 1'b0;
      capture_data   <= '0;
      capture_toggle <= 1'b0;
    end else begin
      capture_frame  <= adc_frame;
      capture_data   <= adc_data;
      capture_toggle <= ~capture_toggle;
    end
  end

  // toggle crossing
  logic toggle_synced;
  logic toggle_seen;
  logic arrival;
  logic counted_arrival;

  sync_2ff u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture_toggle),
    .q     (toggle_synced)
  );

  assign arrival = toggle_synced ^ toggle_seen;

  // the port reset clears the toggle, which shows here as one false arrival
  assign counted_arrival = arrival & ~port_reset;

  // port state
  logic hold;
  logic hold_seen;
  logic release_gap;

  assign hold        = clear | port_reset | ~accept_samples;
  assign release_gap = hold_seen & ~hold;

  // stop detection
  logic [6:0] idle_count;
  logic       stopped;
  logic       stopping;
  logic       restart_gap;

  assign stopped     = idle_count[6];
  assign stopping    = (idle_count == 7'd63) & ~counted_arrival;
  assign restart_gap = counted_arrival & stopped & ~hold;
  assign adc_running = ~stopped;

  // sample fifo
  logic [10:0] fifo_word [4];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        fifo_empty;
  logic        fifo_full;
  logic        push;
  logic        pop;
  logic        head_present;
  logic        head_frame;
  logic [9:0]  head_data;

  assign fifo_empty   = write_pointer == read_pointer;
  assign fifo_full    = (write_pointer[1:0] == read_pointer[1:0]) & (write_pointer[2] != read_pointer[2]);
  assign push         = arrival & ~hold & ~fifo_full;
  assign head_present = ~fifo_empty & ~hold;
  assign head_frame   = fifo_word[read_pointer[1:0]][10];
  assign head_data    = fifo_word[read_pointer[1:0]][9:0];

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_word[write_pointer[1:0]] <= {capture_frame, capture_data};
    end
  end

  // stream state
  logic       in_sync;
  logic [8:0] next_channel;
  logic       sweep_started;
  logic       sweep_advance;
  logic [3:0] sweeps_after_gap;
  logic       live;
  logic [1:0] bubbles_owed;
  logic [3:0] slot_age;
  logic [3:0] recent_enabled;
  logic       launch_clocked;
  logic       map_differs;
  logic       map_load;
  logic [3:0] gap_delay;

  // head decision
  logic       frame_due;
  logic       frame_error;
  logic       map_change;
  logic       head_gap;
  logic       start_sweep;
  logic       take_sample;
  logic       discard;
  logic       launch_ready;
  logic       launch_merged;
  logic       launch_bubble;
  logic       launch_sample;
  logic       flush;
  logic       gap_event;
  logic [3:0] sweeps_next;
  logic [8:0] channel_next;
  logic       enabled_next;
  logic       admissible_next;

  assign frame_due     = next_channel == CHANNELS;
  assign frame_error   = head_present & in_sync & (head_frame ^ frame_due);
  assign map_change    = head_present & in_sync & head_frame & frame_due & map_differs;
  assign head_gap      = frame_error | map_change;
  assign start_sweep   = head_present & head_frame & (~in_sync | (frame_due & ~map_differs));
  assign take_sample   = head_present & ~head_frame & in_sync & ~frame_due;
  assign discard       = head_present & ~head_frame & ~in_sync;
  assign launch_ready  = slot_age <= 4'd8;

  // A frame may start its sweep in the slot of the last bubble owed, with the judgement in that
  // slot discarded as a bubble's would be. Three slots a frame error would take 24 cycles for every
  // two samples in a run of frames, more than the 20 at the rated rate, so the fifo would overflow.
  assign launch_merged = (bubbles_owed == 2'd1) & launch_ready & start_sweep;
  assign launch_bubble = (bubbles_owed != 2'd0) & launch_ready & ~launch_merged;
  assign launch_sample = ((bubbles_owed == 2'd0) | launch_merged) & launch_ready & (start_sweep | take_sample);
  assign pop           = launch_sample | discard | frame_error;
  assign flush         = hold | stopping | head_gap;
  assign gap_event     = release_gap | restart_gap | head_gap;

  always_comb begin
    sweeps_next = sweeps_after_gap;
    if (start_sweep) begin
      if (!in_sync) begin
        sweeps_next = 4'd0;
      end else if (sweeps_after_gap != 4'd15) begin
        sweeps_next = sweeps_after_gap + 4'd1;
      end
    end
  end

  assign channel_next = start_sweep ? 9'd0 : next_channel;

  // channel 0 reads the new map bit straight from the written map
  always_comb begin
    if (start_sweep) begin
      enabled_next = map_differs ? enable_map[0] : active_enable[0];
    end else begin
      enabled_next = active_enable[next_channel];
    end
  end

  // The front end sees a slot only when it or one of the four before it is enabled. Four trailing
  // slots judge the last enabled channel and leave the detector window and the delayed filter write
  // as a run of disabled slots would, so a longer run of disabled slots can go unclocked.
  assign launch_clocked = launch_bubble | launch_merged | (launch_sample & (enabled_next | (|recent_enabled)));

  // channels 0 and 1 judge the sweep before last
  assign admissible_next = (channel_next < 9'd2) ? (sweeps_next >= 4'd7) : (sweeps_next >= 4'd6);

  // stream clock
  // The fifo pointers, the stream state and the slot and gap pulses move only with a new arrival, a
  // sample waiting in the fifo, a bubble owed, a live stream or a gap pulse on its way, so this gate
  // is closed while the digitizer is stopped and opens on the first arrival.
  logic stream_clock_enable;
  logic stream_clock;

  assign stream_clock_enable = arrival | ~fifo_empty | (bubbles_owed != 2'd0) | live | in_sync | slot_valid
                             | sweep_advance | map_load | history_valid | history_gap | (gap_delay != 4'd0);

  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (stream_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (stream_clock)
  );

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen      <= 1'b0;
      hold_seen        <= 1'b1;
      idle_count       <= 7'd64;
      next_channel     <= '0;
      sweep            <= '0;
      sweeps_after_gap <= '0;
      slot_age         <= '0;
      recent_enabled   <= '0;
      map_differs      <= 1'b0;
      active_enable    <= '1;
      gap_delay        <= '0;
      slot_bubble      <= 1'b0;
      slot_enabled     <= 1'b0;
      slot_admissible  <= 1'b0;
      slot_channel     <= '0;
    end else begin
      toggle_seen <= toggle_synced;
      hold_seen   <= hold;
      map_differs <= |(enable_map ^ active_enable);

      // the gap pulse waits 16 cycles, because a slot started before the gap reports its
      // detection up to 12 cycles later and the queue must drop that one too
      if (gap_event) begin
        gap_delay <= 4'd15;
      end else if (gap_delay != 4'd0) begin
        gap_delay <= gap_delay - 4'd1;
      end

      // idle counter
      if (counted_arrival) begin
        idle_count <= '0;
      end else if (!stopped) begin
        idle_count <= idle_count + 7'd1;
      end

      // slot spacing
      if (launch_clocked) begin
        slot_age <= 4'd15;
      end else if (slot_age != 4'd0) begin
        slot_age <= slot_age - 4'd1;
      end

      if (launch_bubble | launch_merged) begin
        recent_enabled <= {recent_enabled[2:0], 1'b1};
      end else if (launch_sample) begin
        recent_enabled <= {recent_enabled[2:0], enabled_next};
      end

      // sweep and channel
      if (launch_sample) begin
        next_channel     <= channel_next + 9'd1;
        sweeps_after_gap <= sweeps_next;
      end

      if (sweep_advance) begin
        sweep <= sweep + 16'd1;
      end

      if (map_load) begin
        active_enable <= enable_map;
      end

      // slot outputs
      if (launch_bubble) begin
        slot_bubble     <= 1'b1;
        slot_enabled    <= 1'b0;
        slot_admissible <= 1'b0;
      end else if (launch_sample) begin
        slot_bubble     <= launch_merged;
        slot_enabled    <= enabled_next;
        slot_admissible <= admissible_next;
        slot_channel    <= channel_next;
      end
    end
  end

  // stream registers
  always_ff @(posedge stream_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      in_sync       <= 1'b0;
      sweep_started <= 1'b0;
      sweep_advance <= 1'b0;
      live          <= 1'b0;
      bubbles_owed  <= '0;
      map_load      <= 1'b0;
      history_gap   <= 1'b0;
      history_valid <= 1'b0;
      slot_valid    <= 1'b0;
    end else begin
      slot_valid  <= launch_clocked;
      history_gap <= gap_delay == 4'd1;

      // fifo pointers
      if (hold) begin
        read_pointer <= write_pointer;
      end else if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end

      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end

      // flush bubbles
      if (flush & (live | launch_sample)) begin
        bubbles_owed <= 2'd2;
      end else if (launch_bubble | launch_merged) begin
        bubbles_owed <= bubbles_owed - 2'd1;
      end

      if (flush) begin
        live <= 1'b0;
      end else if (launch_sample) begin
        live <= 1'b1;
      end

      if (flush) begin
        in_sync <= 1'b0;
      end else if (launch_sample & start_sweep) begin
        in_sync <= 1'b1;
      end

      // the sweep number steps one cycle after its frame, off the decision path
      sweep_advance <= launch_sample & start_sweep & sweep_started;

      if (launch_sample & start_sweep) begin
        sweep_started <= 1'b1;
      end

      // the wide map load follows its frame by a cycle, channel 0 has read the new bit already
      map_load <= launch_sample & start_sweep & map_differs;

      if (flush) begin
        history_valid <= 1'b0;
      end else if (launch_sample & take_sample & (next_channel == CHANNELS - 9'd1) & (sweeps_after_gap == 4'd15)) begin
        history_valid <= 1'b1;
      end
    end
  end

  // the stream gate closes only where no stream register would change
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) stream_clock_enable
    || (!push && !pop && !launch_clocked && !launch_sample && !launch_bubble && read_pointer == write_pointer
        && {slot_valid, live, in_sync, sweep_advance, map_load, history_valid, history_gap} == 7'd0
        && gap_delay != 4'd1));
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk) begin
    if (launch_sample & enabled_next) begin
      slot_sample <= head_data;
    end
  end

  assign frontend_clock_enable = slot_age != 4'd0;

  // no sample can be written before the next gap
  assign port_halted = stopped | hold;

  assign gap_pending = gap_delay != 4'd0;

endmodule
