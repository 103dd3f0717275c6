module dursley_tb;

  localparam int MAX_OVERLAY = 32768;
  localparam int MAX_SCRIPT = 4096;
  localparam int MAX_EVENTS = 2048;
  localparam int MAX_ALTERNATIVES = 8;
  localparam int MAX_RECEIVED = 4096;
  localparam real SPI_HALF_NS = 25.0;

  // BUILD[7:4] and BUILD[11:8] of the design under test; a new mask set raises the first, a
  // metal-only change the second
  localparam int LAYER_REVISION = 3;
  localparam int METAL_REVISION = 0;

  localparam int MUST = 0;
  localparam int LATE = 1;
  localparam int CUT = 2;
  localparam int PAUSE = 3;

  // pins
  logic       clk_core = 1'b0;
  // rst_n starts high and the first script step lowers it 1 ns in, so every asynchronous reset
  // sees a falling edge before the first clock edge, whatever state the flops came up in
  logic       rst_n = 1'b1;
  logic       adc_clk = 1'b0;
  logic       adc_frame = 1'b0;
  logic [9:0] adc_data = '0;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        evt_clk;
  wire        evt_frame;
  wire        evt_valid;
  wire  [7:0] evt_data;
  logic       evt_ready = 1'b1;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;

  dursley_chip dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .adc_clk   (adc_clk),
    .adc_frame (adc_frame),
    .adc_data  (adc_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .evt_clk   (evt_clk),
    .evt_frame (evt_frame),
    .evt_valid (evt_valid),
    .evt_data  (evt_data),
    .evt_ready (evt_ready),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // case data
  string        test_name;
  string        folder;
  real          core_period;
  logic [31:0]  header [0:31];
  logic [31:0]  segments [0:255];
  logic [63:0]  overlay [0:MAX_OVERLAY-1];
  logic [127:0] script [0:MAX_SCRIPT-1];
  logic [63:0]  expected [0:MAX_ALTERNATIVES*MAX_EVENTS-1];
  int           alternatives;
  int           expected_count [0:MAX_ALTERNATIVES-1];
  real          adc_start;
  real          adc_period;

  // digitizer and event state
  int  adc_index = 0;
  bit  started = 1'b0;
  int  received = 0;
  int  event_starts = 0;
  int  truncated = 0;
  bit  truncation_allowed = 1'b0;
  bit  quiet = 1'b0;
  real received_time [0:MAX_RECEIVED-1];
  int  received_sweep [0:MAX_RECEIVED-1];

  // matching against each alternative
  bit  alive [0:MAX_ALTERNATIVES-1];
  int  pointer [0:MAX_ALTERNATIVES-1];
  int  missing [0:MAX_ALTERNATIVES-1][0:3];
  bit  cut_skipped [0:MAX_ALTERNATIVES-1];
  int  pause_state [0:MAX_ALTERNATIVES-1];
  int  pause_first [0:MAX_ALTERNATIVES-1];
  int  starts_at_pause = 0;
  bit  paused = 1'b0;
  int  window_positions = 0;
  bit  finished = 1'b0;
  bit  trace = 1'b0;
  int  inactive_bank = 1;

  // clock gates as seen by tb/clock_gates.sv, which only make bench compiles, because sign-off's
  // bench may not reach inside the design; without it the gate check fails
  bit  gate_window = 1'b0;
  int  gate_monitors = 0;
  int  gate_edges = 0;

  // counter deposits, made by tb/counter_deposit.sv, which only make bench compiles for the
  // same reason
  bit          deposit_present = 1'b0;
  bit          deposit_request = 1'b0;
  logic [6:0]  deposit_address = '0;
  logic [15:0] deposit_value = '0;

  // the digitizer port's fifo as seen by tb/port_fifo.sv, which only make bench compiles for the
  // same reason; it fails the run on a sample that finds the fifo full
  int  fifo_monitors = 0;
  int  fifo_arrivals = 0;

  // $finish ends the run only at the end of the time step, so a failure also stops the
  // script from reaching its pass line
  bit  failed = 1'b0;

  task automatic fail(input string reason);
    if (finished || failed) return;
    failed = 1'b1;
    $display("%0.1f ns: %s", $realtime, reason);
    $display("BENCH FAIL %s", test_name);
    $finish;
  endtask

  // core clock from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.68;
    end
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // load the case
  initial begin
    for (int i = 0; i < 32; i++) header[i] = '0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "case.hex"}, header);
    if (header[0] !== 32'h44535053) begin
      fail({"no case in ", folder});
    end
    $readmemh({folder, "stream.hex"}, segments);
    $readmemh({folder, "overlay.hex"}, overlay);
    $readmemh({folder, "script.hex"}, script);
    alternatives = int'(header[11]);
    if (alternatives < 1 || alternatives > MAX_ALTERNATIVES) begin
      fail("bad number of alternatives");
    end
    for (int a = 0; a < alternatives; a++) begin
      expected_count[a] = int'(header[12 + a]);
      $readmemh($sformatf("%sevents%0d.hex", folder, a), expected, a * MAX_EVENTS);
      alive[a] = 1'b1;
      pointer[a] = 0;
      cut_skipped[a] = 1'b0;
      pause_state[a] = 0;
      pause_first[a] = -1;
      for (int k = 0; k < 4; k++) missing[a][k] = 0;
    end
    adc_start = real'(header[1]);
    // a case may run the digitizer off its nominal period, given in ps
    adc_period = header[20] != 0 ? real'(header[20]) / 1000.0 : 86.85;
    started = 1'b1;
  end

  // watchdog
  initial begin
    wait (started);
    #(real'(header[2]) * 1000.0);
    fail("watchdog: the run did not end");
  end

  // digitizer: data changes 3 ns after the rising edge and is captured on the falling edge
  task automatic send_sample(input int channel, input bit frame, input int sweep, input bit ripple,
                             inout int overlay_index, inout logic [31:0] noise_state);
    int value;
    int amplitude;
    amplitude = int'(header[3]);
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    value = 0;
    if (amplitude != 0 && channel >= int'(header[4]) && channel <= int'(header[5])) begin
      value = int'((noise_state >> 16) % (2 * amplitude + 1)) - amplitude;
    end
    while (overlay_index < int'(header[8]) && int'(overlay[overlay_index][63:32]) < sweep) begin
      overlay_index++;
    end
    while (overlay_index < int'(header[8]) && int'(overlay[overlay_index][63:32]) == sweep
           && int'(overlay[overlay_index][25:16]) < channel) begin
      overlay_index++;
    end
    if (overlay_index < int'(header[8]) && int'(overlay[overlay_index][63:32]) == sweep
        && int'(overlay[overlay_index][25:16]) == channel) begin
      value += int'($signed(overlay[overlay_index][9:0]));
      overlay_index++;
    end
    if (ripple) begin
      value += int'($signed(header[21 + (sweep + channel) % 3]));
    end
    if (value > 511) value = 511;
    if (value < -512) value = -512;
    adc_clk = 1'b1;
    adc_index++;
    #3.0;
    adc_frame = frame;
    adc_data = value[9:0];
    #(adc_period / 2.0 - 3.0);
    adc_clk = 1'b0;
    #(adc_period / 2.0);
  endtask

  initial begin
    int sweep;
    int overlay_index;
    logic [31:0] noise_state;
    wait (started);
    #(adc_start - $realtime);
    sweep = -1;
    overlay_index = 0;
    noise_state = header[6] != 0 ? header[6] : 32'd1;
    for (int s = 0; s < int'(header[7]); s++) begin
      case (segments[s][31:28])
        4'd1, 4'd5: begin
          for (int n = 0; n < int'(segments[s][27:0]); n++) begin
            sweep++;
            for (int channel = 0; channel < 384; channel++) begin
              send_sample(channel, channel == 0, sweep, segments[s][31:28] == 4'd5, overlay_index, noise_state);
            end
          end
        end
        4'd2: begin
          sweep++;
          for (int channel = 0; channel < int'(segments[s][27:0]); channel++) begin
            send_sample(channel, channel == 0, sweep, 1'b0, overlay_index, noise_state);
          end
        end
        4'd3: begin
          for (int channel = 384; channel < 384 + int'(segments[s][27:0]); channel++) begin
            send_sample(channel, 1'b0, sweep, 1'b0, overlay_index, noise_state);
          end
        end
        4'd4: #(real'(segments[s][27:0]));
        default: ;
      endcase
    end
    adc_frame = 1'b0;
    adc_data = '0;
  end

  // SPI master, mode 0: MOSI changes on the falling edge, MISO is taken on the falling
  // edge after the rising edge that launched it, which equals taking it on the next rising edge
  task automatic spi_frame(input logic [47:0] bits, input int length, input int cut,
                           input bit late_cs, input int reset_bit, input real reset_ns,
                           output logic [31:0] data);
    data = '0;
    spi_cs_n = 1'b0;
    for (int edge_number = 1; edge_number <= length; edge_number++) begin
      spi_mosi = bits[47 - (edge_number - 1)];
      #(SPI_HALF_NS);
      spi_sclk = 1'b1;
      if (edge_number == reset_bit) begin
        fork
          begin
            #10.0;
            rst_n = 1'b0;
            #(reset_ns);
            rst_n = 1'b1;
          end
        join_none
      end
      if (edge_number == cut) begin
        #(SPI_HALF_NS);
        spi_sclk = 1'b0;
        break;
      end
      if (late_cs && edge_number == length) begin
        #2.0;
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #100.0;
        return;
      end
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      if (!bits[47] && edge_number >= 16 && edge_number <= 47) begin
        data[47 - edge_number] = spi_miso;
      end else if (spi_miso !== 1'b0 && rst_n) begin
        fail($sformatf("spi_miso is %b outside the data bits, edge %0d", spi_miso, edge_number));
      end
    end
    spi_mosi = 1'b0;
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    #100.0;
  endtask

  // a write command cut by a chip reset, then a whole write clocked in after the
  // initialization pass with chip select still low
  task automatic spi_blocked_write(input logic [6:0] address, input logic [31:0] value,
                                   input int cut, input real resume_ns);
    logic [39:0] bits;
    bits = {1'b1, address, value};
    spi_cs_n = 1'b0;
    for (int edge_number = 1; edge_number <= cut + 40; edge_number++) begin
      if (edge_number == cut + 1) begin
        rst_n = 1'b0;
        #200.0;
        rst_n = 1'b1;
        #(resume_ns);
      end
      spi_mosi = edge_number <= cut ? bits[40 - edge_number] : bits[40 + cut - edge_number];
      #(SPI_HALF_NS);
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
    spi_mosi = 1'b0;
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    #100.0;
  endtask

  // test mode: the SPI registers run on clk_core and count from the rising edge of
  // test_mode, so the frame starts at once; adc_frame is held high so that the digitizer
  // port, also on clk_core, takes frames
  task automatic test_mode_write(input logic [6:0] address, input logic [31:0] value,
                                 input int hold_cycles);
    logic [39:0] bits;
    bits = {1'b1, address, value};
    @(negedge clk_core);
    #1.0;
    test_mode = 1'b1;
    spi_cs_n = 1'b0;
    adc_frame = 1'b1;
    for (int edge_number = 1; edge_number <= 40; edge_number++) begin
      spi_mosi = bits[40 - edge_number];
      @(posedge clk_core);
      @(negedge clk_core);
      #1.0;
    end
    spi_mosi = 1'b0;
    repeat (hold_cycles) @(negedge clk_core);
    #1.0;
    spi_cs_n = 1'b1;
    adc_frame = 1'b0;
    test_mode = 1'b0;
    #100.0;
  endtask

  // test mode takes resets straight from rst_n, and this pulse ends before the first rising
  // edge of clk_core, so no register sees a clock edge while it is in reset
  task automatic test_mode_power_up(input real low_ns, input int hold_cycles);
    if ($realtime + 2.0 * low_ns >= core_period / 2.0) begin
      fail("the test-mode reset pulse does not end before the first clock edge");
    end
    test_mode = 1'b1;
    rst_n = 1'b1;
    #(low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    repeat (hold_cycles) @(negedge clk_core);
    #1.0;
    test_mode = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    spi_frame({1'b1, address, value, 8'h00}, 40, 0, 1'b0, 0, 0.0, ignored);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
    spi_frame({1'b0, address, 40'h0}, 48, 0, 1'b0, 0, 0.0, value);
  endtask

  // event receiver: outputs change after the rising edge of evt_clk, so they are taken on
  // its falling edge, half a period away from any change
  int          byte_count = 0;
  logic [47:0] assembling = '0;
  real         frame_time = 0.0;
  real         reset_rise = 0.0;

  always @(posedge rst_n) reset_rise = $realtime;

  // evt_data carries the scan chain ends while test_mode is high, so the bus is not judged then
  always @(negedge evt_clk) begin
    if (!rst_n || test_mode || $realtime - reset_rise < 200.0) begin
      byte_count = 0;
    end else if (started) begin
      if (!evt_valid && (evt_frame || evt_data != 8'h00)) begin
        fail($sformatf("evt_frame %b, evt_data %h without evt_valid", evt_frame, evt_data));
      end
      if (quiet && evt_valid) begin
        fail("an event byte during BIST");
      end
      if (evt_valid && evt_frame) begin
        if (byte_count != 0) begin
          cut_event();
        end
        event_starts++;
        frame_time = $realtime;
        assembling = {40'h0, evt_data};
        byte_count = 1;
      end else if (evt_valid) begin
        if (byte_count == 0) begin
          fail("evt_valid without evt_frame on the first byte");
        end
        assembling = {assembling[39:0], evt_data};
        byte_count++;
      end else if (byte_count != 0) begin
        cut_event();
      end
      if (byte_count == 6) begin
        byte_count = 0;
        deliver(assembling, frame_time);
      end
    end
  end

  task automatic cut_event();
    if (!truncation_allowed) begin
      fail($sformatf("an event ends after %0d bytes", byte_count));
    end
    truncated++;
    byte_count = 0;
  endtask

  function automatic string describe(input logic [47:0] word);
    return $sformatf("sweep %0d channel %0d site %0d unit %0d unsorted %0d seeded %0d distance %0d",
                     word[47:32], word[31:23], word[22:14], word[13:12], word[11], word[10], word[9:0]);
  endfunction

  task automatic deliver(input logic [47:0] word, input real at);
    int live;
    logic [63:0] next;
    next = expected[pointer[0]];
    if (trace) begin
      $display("%0.1f ns: event %0d %s", at, received, describe(word));
    end
    if (received < MAX_RECEIVED) begin
      received_time[received] = at;
      received_sweep[received] = int'(word[47:32]);
    end
    received++;
    live = 0;
    for (int a = 0; a < alternatives; a++) begin
      if (alive[a]) begin
        match(a, word);
        live += alive[a];
      end
    end
    if (live == 0) begin
      $display("event %0d: got      %s", received - 1, describe(word));
      $display("event %0d: expected %s (class %0d)", received - 1, describe(next[47:0]), next[63:56]);
      fail("event mismatch");
    end
  endtask

  task automatic match(input int a, input logic [47:0] word);
    logic [63:0] entry;
    int kind;
    forever begin
      if (pointer[a] >= expected_count[a]) begin
        alive[a] = 1'b0;
        return;
      end
      entry = expected[a * MAX_EVENTS + pointer[a]];
      kind = int'(entry[63:56]);
      pointer[a]++;
      if (entry[47:0] == word) begin
        if (kind == CUT && cut_skipped[a]) alive[a] = 1'b0;
        if (kind == MUST) cut_skipped[a] = 1'b0;
        if (kind == PAUSE && pause_state[a] == 1) pause_state[a] = 2;
        return;
      end
      if (kind == MUST) begin
        alive[a] = 1'b0;
        return;
      end
      if (kind == CUT) cut_skipped[a] = 1'b1;
      if (kind == PAUSE) begin
        if (pause_state[a] == 2) begin
          alive[a] = 1'b0;
          return;
        end
        if (pause_state[a] == 0) pause_first[a] = pointer[a] - 1;
        pause_state[a] = 1;
      end
      missing[a][kind]++;
    end
  endtask

  function automatic int chosen();
    for (int a = 0; a < alternatives; a++) begin
      if (alive[a]) return a;
    end
    return 0;
  endfunction

  // unknown outputs after reset; Verilator is two-state, so this only has force in a
  // four-state simulator
  initial begin
    wait (started);
    forever begin
      @(posedge clk_core);
      if (rst_n && $time > 1000 && $isunknown({spi_miso, evt_clk, evt_frame, evt_valid, evt_data})) begin
        fail("unknown value on an output");
      end
    end
  end

  // throughput: within the burst of one trough sweep the records wait in the queue, so the
  // spacing of their events at the pins is the array's time per record; bursts of fewer
  // than eight events are left out
  task automatic spike_figure();
    real span;
    int intervals;
    int first;
    span = 0.0;
    intervals = 0;
    first = 0;
    for (int i = 1; i <= received && i <= MAX_RECEIVED; i++) begin
      if (i == received || i == MAX_RECEIVED || received_sweep[i] != received_sweep[first]) begin
        if (i - first >= 8) begin
          span += received_time[i - 1] - received_time[first];
          intervals += i - 1 - first;
        end
        first = i;
      end
    end
    if (intervals == 0) begin
      fail("no burst of events to measure");
    end
    $display("FIGURE spike_cycles %0.2f", span / intervals / core_period);
    if (span / intervals / core_period > 2000.0 || span / intervals / core_period < 10.0) begin
      fail("implausible spacing of events");
    end
  endtask

  // script
  initial begin
    logic [127:0] op;
    logic [7:0] code;
    logic [6:0] address;
    logic [15:0] flag;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] value;
    real deadline;
    int alternative;
    int low;
    int high;
    int offset;
    int reached;
    string marks [0:3];
    marks[0] = "load_start_ns";
    marks[1] = "load_end_ns";
    marks[2] = "idle_start_ns";
    marks[3] = "idle_end_ns";
    wait (started);
    #1.0;
    for (int step = 0; step < int'(header[9]); step++) begin
      op = script[step];
      code = op[127:120];
      address = op[118:112];
      flag = op[111:96];
      a = op[95:64];
      b = op[63:32];
      c = op[31:0];
      case (code)
        8'h00: begin
          finish_checks();
          finished = 1'b1;
        end
        8'h01: #(real'(a));
        8'h02: if ($realtime < real'(a)) #(real'(a) - $realtime);
        8'h03: wait (adc_index > int'(a));
        8'h04: rst_n = a[0];
        8'h05: test_mode_power_up(real'(a), int'(b));
        8'h10: spi_write(address, a);
        8'h11: spi_frame({1'b1, address, a, 8'h00}, 40, int'(flag), 1'b0, 0, 0.0, value);
        8'h12: spi_frame({1'b1, address, a, 8'h00}, 40, 0, 1'b1, 0, 0.0, value);
        8'h13: spi_frame({1'b1, address, a, 8'h00}, 40, 0, 1'b0, int'(flag), real'(b), value);
        8'h14: spi_frame({1'b1, address, a, 8'hFF}, 48, 0, 1'b0, 0, 0.0, value);
        8'h15: spi_blocked_write(address, a, int'(flag), real'(b));
        8'h16: test_mode_write(address, a, int'(b));
        8'h20: begin
          spi_read(address, value);
          if ((value & a) !== b) begin
            fail($sformatf("register %02h reads %08h, expected %08h under mask %08h (step %0d)",
                           address, value, b, a, step));
          end
        end
        8'h21: begin
          spi_read(address, value);
          if ((value & a) < b || (value & a) > c) begin
            fail($sformatf("register %02h reads %08h, expected %08h to %08h under mask %08h (step %0d)",
                           address, value, b, c, a, step));
          end
        end
        8'h22: begin
          alternative = chosen();
          low = int'(a);
          for (int k = 0; k < 3; k++) begin
            low += int'($signed(flag[4 * k +: 4])) * absent(alternative, k + 1);
          end
          high = low + int'(b);

          // flag bit 14 asks for a count past the top value, bit 12 holds there and bit 13 wraps
          reached = low;
          if (flag[14] && low <= 65535) begin
            fail($sformatf("counter %02h counted to %0d, not past its top value (step %0d)", address, low, step));
          end
          if (flag[12]) begin
            low = low > 65535 ? 65535 : low;
            high = high > 65535 ? 65535 : high;
          end

          spi_read(address, value);
          offset = int'(value[15:0]) - low;
          if (flag[13]) begin
            offset = (offset % 65536 + 65536) % 65536;
          end
          if (offset < 0 || offset > high - low) begin
            fail($sformatf("counter %02h reads %0d, expected %0d to %0d (step %0d)",
                           address, value[15:0], flag[13] ? low % 65536 : low, flag[13] ? high % 65536 : high, step));
          end else if (flag[14]) begin
            $display("counter %02h reads %0d after counting to %0d", address, value[15:0], reached);
          end
        end
        8'h23: begin
          deadline = $realtime + real'(c);
          forever begin
            spi_read(address, value);
            if ((value & a) == b) break;
            if ($realtime > deadline) begin
              fail($sformatf("register %02h still reads %08h (step %0d)", address, value, step));
            end
          end
        end
        8'h24: history_probe(address, a, int'(b), int'(c));
        8'h30: begin
          spi_read(7'h03, value);
          inactive_bank = value[5] ? 0 : 1;
        end
        8'h31: begin
          spi_write(7'h11, 32'h3000 | (32 * inactive_bank + int'(a)));
          spi_write(7'h12, b);
          spi_write(7'h13, c);
          spi_write(7'h02, 32'h8);
        end
        8'h32: begin
          spi_write(7'h11, {18'h0, flag[1:0], 3'h0, a[8:0]});
          spi_write(7'h12, b);
          spi_write(7'h13, c);
          spi_write(7'h02, 32'h8);
        end
        8'h40: begin
          if (!a[0]) begin
            starts_at_pause = event_starts;
            paused = 1'b1;
          end else if (paused) begin
            if (event_starts - starts_at_pause > 1) begin
              fail($sformatf("%0d events began after evt_ready fell", event_starts - starts_at_pause));
            end
            paused = 1'b0;
          end
          evt_ready = a[0];
        end
        8'h41: begin
          deadline = $realtime + real'(b);
          while (received + missing_total(chosen()) < int'(a)) begin
            #100.0;
            if ($realtime > deadline) begin
              fail($sformatf("%0d events of %0d after the wait (step %0d)", received, a, step));
            end
          end
        end
        8'h43: begin
          if (flag[0]) #200.0;
          quiet = flag[0];
        end
        8'h44: truncation_allowed = flag[0];
        8'h45: begin
          alternative = chosen();
          if (pause_first[alternative] < 0) begin
            fail("no event was dropped while evt_ready was low");
          end
          low = pause_first[alternative] - starts_at_pause;
          if (low < int'(a) || low > int'(b)) begin
            fail($sformatf("%0d events were held while evt_ready was low, expected %0d to %0d", low, a, b));
          end
        end
        8'h46: begin
          host_attempt(int'(a), real'(b) * core_period, int'(c), int'(flag));
        end
        8'h47: begin
          check_attempts(a, b, int'(c));
        end
        8'h48: host_stream(int'(a), real'(b) / 1000.0);
        8'h49: swap_probe(int'(a), real'(b));
        8'h4A: $display("SWAP_PENDING was seen set in %0d of %0d probes", swaps_pending, swap_probes);
        8'h50: begin
          spi_read(7'h17, value);
          window_positions = int'(value[1:0]);
          if (flag[0]) begin
            $display("FIGURE window_positions %0d", window_positions);
          end
          if (window_positions != int'(header[10])) begin
            fail($sformatf("BUILD reads %0d window positions, the cases in %s are for %0d",
                           window_positions, folder, header[10]));
          end
          if (value !== {20'h0, 4'(METAL_REVISION), 4'(LAYER_REVISION), 2'h0, 2'(header[10])}) begin
            fail($sformatf("BUILD reads %08h, expected LAYER_REVISION %0d, METAL_REVISION %0d and %0d window positions with every other bit zero",
                           value, LAYER_REVISION, METAL_REVISION, header[10]));
          end
        end
        8'h51: spike_figure();
        8'h53: begin
          gate_edges = 0;
          gate_window = 1'b1;
          #(real'(a));
          gate_window = 1'b0;
          #1.0;
          if (gate_monitors != int'(b)) begin
            fail($sformatf("%0d clock gates are watched, expected %0d (step %0d)", gate_monitors, b, step));
          end else if (gate_edges != 0) begin
            fail($sformatf("gated clocks rose %0d times in %0d ns with the chip idle (step %0d)", gate_edges, a, step));
          end else begin
            $display("%0d clock gates stayed closed for %0d ns", gate_monitors, a);
          end
        end
        8'h52: $display("FIGURE %s %0.1f", marks[flag[1:0]], $realtime);
        8'h54: begin
          if (!deposit_present) begin
            fail("a counter deposit needs tb/counter_deposit.sv, which only make bench compiles");
          end
          deposit_address = address;
          deposit_value = a[15:0];
          deposit_request = 1'b1;
          wait (!deposit_request);
          $display("%0.1f ns: counter %02h deposited at %0d by the testbench, not counted by the design",
                   $realtime, address, a[15:0]);
        end
        8'h55: pair_probe(int'(a), int'(b), int'(c));
        8'h56: begin
          if (fifo_monitors != 1) begin
            fail($sformatf("%0d monitors watch the digitizer port's fifo, expected the one in tb/port_fifo.sv, which only make bench compiles",
                           fifo_monitors));
          end else begin
            $display("%0d samples reached the digitizer port's fifo, none while it was full", fifo_arrivals);
          end
        end
        default: fail($sformatf("unknown script step %02h", code));
      endcase
      if (finished) break;
    end
    if (!finished) fail("the script has no end");
  end

  // a host write to the unit that a record in a backlogged burst will write back: the
  // spacing of the burst's events predicts when that record's event leaves, and the
  // write is placed the given time ahead of it, so that a set of attempts with different
  // leads crosses the record's classification whatever the latency to the event pins
  int attempt_sites [0:63];
  int attempts = 0;

  task automatic host_attempt(input int sync, input real lead, input int last, input int spacing_events);
    real spacing;
    real target;
    int ahead;
    int site;
    wait (received > sync);
    spacing = (received_time[sync] - received_time[sync - spacing_events]) / real'(spacing_events);
    ahead = 1;
    while (received_time[sync] + ahead * spacing - lead - 4200.0 < $realtime) ahead++;
    if (sync + ahead > last) begin
      return;
    end
    target = received_time[sync] + ahead * spacing - lead;
    site = int'(expected[sync + ahead][31:23]);
    #(target - 4100.0 - $realtime);
    spi_write(7'h11, {18'h0, 2'(site % 3), 3'h0, 9'(4 * (site / 3))});
    if ($realtime < target - 2075.0) #(target - 2075.0 - $realtime);
    spi_write(7'h02, 32'h8);
    if (attempts < 64) attempt_sites[attempts] = site;
    attempts++;
  endtask

  // each unit written by an attempt holds the written word, or that word counted once more
  task automatic check_attempts(input logic [31:0] low, input logic [31:0] high, input int slack);
    logic [31:0] value;
    if (attempts == 0) begin
      fail("no host write was placed among the classifications");
    end
    $display("%0d host writes placed among the classifications", attempts);
    for (int i = 0; i < attempts && i < 64; i++) begin
      spi_write(7'h11, {18'h0, 2'(attempt_sites[i] % 3), 3'h0, 9'(4 * (attempt_sites[i] / 3))});
      spi_write(7'h02, 32'h4);
      spi_read(7'h14, value);
      if (value !== low) begin
        fail($sformatf("site %0d unit 0 reads %08h in bits 31 to 0, expected %08h", attempt_sites[i], value, low));
      end
      spi_read(7'h15, value);
      if ((value & 32'hFF00FFFF) !== (high & 32'hFF00FFFF) || value[23:16] < high[23:16]
          || value[23:16] > high[23:16] + slack) begin
        fail($sformatf("site %0d unit 0 reads %08h in bits 63 to 32, expected %08h with up to %0d more counts",
                       attempt_sites[i], value, high, slack));
      end
    end
    attempts = 0;
  endtask

  // the same host write over and over, each at the start of its own period, so that a
  // period just off the supervisor's visits moves the write through every cycle of them
  task automatic host_stream(input int count, input real period);
    real next;
    for (int k = 0; k < count; k++) begin
      next = $realtime + period;
      spi_write(7'h02, 32'h8);
      #(next - $realtime);
    end
  endtask

  // Visits to the one enabled site come exactly one interval apart, so host commands are timed in
  // whole core cycles from the write that enables the supervisor, all at one phase of clk_core and
  // so with one crossing delay.
  localparam real SPI_EDGE40_NS = 79.0 * SPI_HALF_NS;

  task automatic command_at(input logic [31:0] value, input real edge40);
    real start;
    start = edge40 - SPI_EDGE40_NS;
    if (start < $realtime) begin
      fail($sformatf("a timed command is due at %0.1f ns, past the script", start));
    end
    #(start - $realtime);
    spi_write(7'h02, value);
  endtask

  task automatic unit_high(input logic [31:0] address, output logic [31:0] value);
    spi_write(7'h11, address);
    spi_write(7'h02, 32'h4);
    spi_read(7'h15, value);
  endtask

  task automatic pair_probe(input int site, input int interval, input int width);
    logic [31:0] unit0;
    logic [31:0] unit3;
    logic [31:0] previous;
    logic [31:0] current;
    logic [31:0] seen;
    real reference;
    int visit;
    int low;
    int high;
    int middle;
    unit0 = {18'h0, 2'(site % 3), 3'h0, 9'(4 * (site / 3))};
    unit3 = unit0 + 3;

    @(posedge clk_core);
    #2.0;
    reference = $realtime + SPI_EDGE40_NS;
    spi_write(7'h01, 32'h4);
    #(reference + width * core_period - $realtime);
    unit_high(unit0, previous);

    // first offset whose read sees the visit's write
    low = 0;
    high = width;
    visit = 1;
    while (low < high) begin
      middle = (low + high) / 2;
      command_at(32'h4, reference + real'(visit * interval + middle) * core_period);
      spi_read(7'h15, seen);
      #(reference + real'(visit * interval + width) * core_period - $realtime);
      unit_high(unit0, current);
      if (current == previous) begin
        fail($sformatf("supervisor visit %0d left unit 0 of site %0d at %08h", visit, site, current));
      end
      if (seen == current) begin
        high = middle;
      end else if (seen == previous) begin
        low = middle + 1;
      end else begin
        fail($sformatf("a read at offset %0d saw %08h, neither %08h nor %08h", middle, seen, previous, current));
      end
      previous = current;
      visit++;
    end
    if (low == width) begin
      fail($sformatf("no supervisor write to site %0d within %0d cycles of a visit", site, width));
    end

    // the write at that offset meets the second write of the pair
    spi_write(7'h11, unit3);
    command_at(32'h8, reference + real'(visit * interval + low) * core_period);
    #(reference + real'(visit * interval + width) * core_period - $realtime);
    unit_high(unit0, current);
    if (current == previous) begin
      fail($sformatf("a host write at offset %0d discarded the visit", low));
    end
    previous = current;
    visit++;

    // a cycle earlier it discards the visit
    spi_write(7'h11, unit3);
    command_at(32'h8, reference + real'(visit * interval + low - 1) * core_period);
    #(reference + real'(visit * interval + width) * core_period - $realtime);
    unit_high(unit0, current);
    if (current != previous) begin
      fail($sformatf("a host write at offset %0d did not discard the visit", low - 1));
    end else begin
      $display("FIGURE supervisor_pair_offset %0d", low);
      $display("a host write %0d cycles into a visit waited for the pair's second write, one cycle earlier it discarded the visit",
               low);
    end
  endtask

  // optional events skipped so far, and those still expected at the end of the run, which
  // have not come
  function automatic int absent(input int a, input int kind);
    int count;
    count = missing[a][kind];
    for (int i = pointer[a]; i < expected_count[a]; i++) begin
      if (int'(expected[a * MAX_EVENTS + i][63:56]) == kind) count++;
    end
    return count;
  endfunction

  // a basis swap requested a given time after an event of a backlogged burst, with STATUS
  // read at once: the swap is either still pending on the old bank or done
  int swap_probes = 0;
  int swaps_pending = 0;

  task automatic swap_probe(input int sync, input real delay);
    logic [31:0] previous;
    logic [31:0] current;
    wait (received > sync);
    spi_read(7'h03, previous);
    #(delay);
    spi_write(7'h02, 32'h1);
    spi_read(7'h03, current);
    if (previous[6]) begin
      fail($sformatf("STATUS reads %08h before a swap request", previous));
    end
    if (current[6] ? current[5] != previous[5] : current[5] == previous[5]) begin
      fail($sformatf("STATUS reads %08h after a swap request, %08h before", current, previous));
    end
    swap_probes++;
    swaps_pending += current[6];
  endtask

  // the flag reads clear while the sample that completes the sweep is still to come, and set
  // from the allowed number of samples after it, which covers the port's crossing
  task automatic history_probe(input logic [6:0] address, input logic [31:0] mask,
                               input int complete, input int allowed);
    logic [31:0] value;
    int first_sample;
    int clear_reads;
    clear_reads = 0;
    forever begin
      first_sample = adc_index;
      spi_read(address, value);
      if (adc_index <= complete) begin
        if ((value & mask) != 0) begin
          fail($sformatf("register %02h reads %08h under mask %08h, %0d samples before sample %0d completes the sweep",
                         address, value, mask, complete + 1 - adc_index, complete));
        end
        clear_reads++;
      end else if (first_sample > complete + allowed) begin
        if ((value & mask) == 0) begin
          fail($sformatf("register %02h reads %08h under mask %08h, %0d samples after sample %0d completed the sweep",
                         address, value, mask, first_sample - complete, complete));
        end
        break;
      end
    end
    if (clear_reads == 0) begin
      fail($sformatf("register %02h was first read after sample %0d", address, complete));
    end
    $display("register %02h read clear %0d times before sample %0d and set %0d samples after it",
             address, clear_reads, complete, first_sample - complete);
  endtask

  function automatic int missing_total(input int a);
    return missing[a][1] + missing[a][2] + missing[a][3];
  endfunction

  task automatic finish_checks();
    int a;
    int left;
    if (failed) return;
    a = chosen();
    if (!alive[a]) begin
      fail("no expected event list matches");
    end
    left = 0;
    for (int i = pointer[a]; i < expected_count[a]; i++) begin
      if (int'(expected[a * MAX_EVENTS + i][63:56]) == MUST) left++;
    end
    if (left != 0) begin
      $display("next expected: %s", describe(expected[a * MAX_EVENTS + pointer[a]][47:0]));
      fail($sformatf("%0d expected events did not arrive", left));
    end
    if (byte_count != 0) begin
      fail("an event is still on the bus");
    end
    $display("%s: %0d events, %0d late drops, %0d cut, %0d dropped at the event FIFO, %0d ended on the bus, list %0d",
             test_name, received, absent(a, LATE), absent(a, CUT), absent(a, PAUSE), truncated, a);
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
