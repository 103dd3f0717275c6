module four_state_tb;

  localparam real CORE_NS = 8.68;
  localparam real ADC_NS = 86.8;
  localparam real SPI_HALF_NS = 25.0;
  localparam int RESET_CYCLES = 40;
  localparam int INITIALIZATION_CYCLES = 512;
  localparam int CHANNELS = 384;
  localparam int STREAM_SWEEPS = 16;
  localparam int LAST_SWEEP_SAMPLES = 160;
  localparam int NOISE_AMPLITUDE = 3;
  localparam logic [31:0] NOISE_SEED = 32'h2468ACE1;
  localparam int DRAIN_CYCLES = 3000;
  localparam logic [6:0] COMMAND = 7'h02;
  localparam logic [6:0] STATUS = 7'h03;
  localparam logic [6:0] REFRACTORY = 7'h06;
  localparam logic [6:0] MEM_ADDR = 7'h11;
  localparam logic [6:0] MEM_WDATA_LO = 7'h12;
  localparam logic [6:0] MEM_WDATA_HI = 7'h13;
  localparam logic [6:0] MEM_RDATA_LO = 7'h14;
  localparam logic [6:0] MEM_RDATA_HI = 7'h15;
  localparam logic [6:0] DETECTIONS = 7'h18;
  localparam logic [6:0] EVENTS = 7'h1C;

  // Six spikes of one shape on sweeps 3 and 5, the second of each pair one channel up, so that
  // the first seeds a unit and the second is accepted into it. The shape is given on sites c-1 to
  // c+2 over seven sweeps, and overlapping spikes add. The tables are variables because Icarus
  // takes no unpacked array parameters.
  localparam int SPIKES = 6;
  int spike_channel [SPIKES] = '{16, 64, 112, 17, 65, 113};
  int spike_sweep [SPIKES] = '{3, 3, 3, 5, 5, 5};
  int spike_shape [4][7] = '{
    '{-18, -45, -27, 9, 14, 8, 3},
    '{-60, -150, -90, 30, 45, 25, 10},
    '{-27, -67, -40, 14, 20, 11, 5},
    '{-9, -22, -13, 5, 7, 4, 2}
  };

  // basis bank 1: weights on the trough sample of sites c-1, c and c+1
  localparam int BASIS_WORDS = 3;
  int basis_word [BASIS_WORDS] = '{2, 10, 18};
  logic [63:0] basis_value [BASIS_WORDS] = '{
    64'h46ce5a28_00000000, 64'h1e500064_00000000, 64'h46cea628_00000000
  };

  // events of the six spikes from the reference model, in their order on the bus
  logic [47:0] expected_event [SPIKES] = '{
    48'h0005_080407ff, 48'h0005_201007ff, 48'h0005_381c07ff,
    48'h0006_088400d0, 48'h0006_209000d0, 48'h0006_389c00db
  };

  // pins
  logic       clk_core;
  logic       rst_n;
  logic       adc_clk;
  logic       adc_frame;
  logic [9:0] adc_data;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        evt_clk;
  wire        evt_frame;
  wire        evt_valid;
  wire  [7:0] evt_data;
  logic       evt_ready;
  logic       scan_en;
  logic       test_mode;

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

  // Inputs stay unknown until 1 ns and then take their idle levels. The SPI registers are cleared by
  // the level of spi_cs_n, which an event-driven simulator applies only when that pin changes.
  initial begin
    #1.0;
    clk_core = 1'b0;
    rst_n = 1'b1;
    adc_clk = 1'b0;
    adc_frame = 1'b0;
    adc_data = '0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    evt_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    fork
      forever #(CORE_NS / 2.0) clk_core = ~clk_core;
      forever #(ADC_NS / 2.0) adc_clk = ~adc_clk;
    join
  end

  // output check
  string phase = "power-up";
  bit    checking = 1'b0;
  int    cycles = 0;
  int    reset_cycles = 0;
  int    unknown_cycles = 0;
  int    failures = 0;
  real   last_unknown;
  string last_phase;

  always @(negedge clk_core) begin
    if (checking) begin
      cycles++;
      reset_cycles += rst_n !== 1'b1;
      if (^{evt_clk, evt_frame, evt_valid, evt_data, spi_miso} === 1'bx
          || (evt_valid !== 1'b1 && evt_data !== 8'h00)) begin
        unknown_cycles++;
        last_unknown = $realtime;
        last_phase = phase;
        if (unknown_cycles <= 8) begin
          $display("%0.2f ns, %s, cycle %0d: evt_clk %b evt_frame %b evt_valid %b evt_data %b spi_miso %b",
                   $realtime, phase, cycles, evt_clk, evt_frame, evt_valid, evt_data, spi_miso);
        end
      end
    end
  end

  // event receiver, on the falling edge of evt_clk, half a period from any change
  int          received = 0;
  int          byte_count = 0;
  logic [47:0] assembling;

  always @(negedge evt_clk) begin
    if (checking && rst_n === 1'b1) begin
      if (evt_valid === 1'b1 && evt_frame === 1'b1) begin
        if (byte_count != 0) begin
          fail($sformatf("an event is cut after %0d bytes", byte_count));
        end
        assembling = {40'd0, evt_data};
        byte_count = 1;
      end else if (evt_valid === 1'b1) begin
        if (byte_count == 0) begin
          fail("evt_valid without evt_frame on the first byte");
        end
        assembling = {assembling[39:0], evt_data};
        byte_count++;
      end else if (byte_count != 0) begin
        fail($sformatf("an event is cut after %0d bytes", byte_count));
        byte_count = 0;
      end
      if (byte_count == 6) begin
        byte_count = 0;
        deliver(assembling);
      end
    end
  end

  task automatic deliver(input logic [47:0] word);
    $display("%0.2f ns: event %0d sweep %0d channel %0d site %0d unit %0d unsorted %0d seeded %0d distance %0d",
             $realtime, received, word[47:32], word[31:23], word[22:14], word[13:12], word[11], word[10], word[9:0]);
    if (received >= SPIKES) begin
      fail($sformatf("event %0d is one more than the %0d spikes give", received, SPIKES));
    end else if (word !== expected_event[received]) begin
      fail($sformatf("event %0d reads %h, expected %h", received, word, expected_event[received]));
    end
    received++;
  endtask

  // SPI read in mode 0
  task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
    logic [15:0] command;
    command = {1'b0, address, 8'h00};
    value = '0;
    spi_cs_n = 1'b0;
    for (int edge_number = 1; edge_number <= 48; edge_number++) begin
      spi_mosi = edge_number <= 16 ? command[16 - edge_number] : 1'b0;
      #(SPI_HALF_NS);
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      if (edge_number >= 16 && edge_number <= 47) begin
        value[47 - edge_number] = spi_miso;
      end
    end
    spi_mosi = 1'b0;
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    #100.0;
  endtask

  // SPI write in mode 0
  task automatic spi_write(input logic [6:0] address, input logic [31:0] value);
    logic [39:0] command;
    command = {1'b1, address, value};
    spi_cs_n = 1'b0;
    for (int edge_number = 1; edge_number <= 40; edge_number++) begin
      spi_mosi = command[40 - edge_number];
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

  // one word through the host memory port, which the initialization pass must have cleared
  task automatic check_cleared(input logic [13:0] location, input string name);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    spi_write(MEM_ADDR, {18'd0, location});
    spi_write(COMMAND, 32'h4);
    spi_read(STATUS, status);
    spi_read(MEM_RDATA_LO, low);
    spi_read(MEM_RDATA_HI, high);
    $display("%s word %h reads %h_%h, STATUS %h", name, location, high, low, status);
    if (status[4:3] !== 2'b00) begin
      fail($sformatf("STATUS reads %h after a read of the %s word %h", status, name, location));
    end
    if ({high, low} !== 64'd0) begin
      fail($sformatf("the %s word %h reads %h_%h after the initialization pass, expected zero",
                     name, location, high, low));
    end
  endtask

  // digitizer samples: noise from a xorshift generator with the spikes added
  logic [31:0] noise_state = NOISE_SEED;

  function automatic int sample_value(input int sweep, input int channel);
    int value;
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    value = int'((noise_state >> 16) % (2 * NOISE_AMPLITUDE + 1)) - NOISE_AMPLITUDE;
    for (int spike = 0; spike < SPIKES; spike++) begin
      if (channel - spike_channel[spike] >= -1 && channel - spike_channel[spike] <= 2
          && sweep - spike_sweep[spike] >= 0 && sweep - spike_sweep[spike] <= 6) begin
        value += spike_shape[channel - spike_channel[spike] + 1][sweep - spike_sweep[spike]];
      end
    end
    return value > 511 ? 511 : value < -512 ? -512 : value;
  endfunction

  task automatic stream();
    int value;
    for (int sweep = 0; sweep <= STREAM_SWEEPS; sweep++) begin
      for (int channel = 0; channel < (sweep < STREAM_SWEEPS ? CHANNELS : LAST_SWEEP_SAMPLES); channel++) begin
        @(posedge adc_clk);
        #3.0;
        value = sample_value(sweep, channel);
        adc_frame = channel == 0;
        adc_data = value[9:0];
      end
    end
    @(posedge adc_clk);
    #3.0;
    adc_frame = 1'b0;
    adc_data = '0;
  endtask

  // basis words into the inactive bank, then the swap
  task automatic load_basis();
    logic [31:0] status;
    for (int word = 0; word < BASIS_WORDS; word++) begin
      spi_write(MEM_ADDR, 32'h3000 | (32 + basis_word[word]));
      spi_write(MEM_WDATA_LO, basis_value[word][31:0]);
      spi_write(MEM_WDATA_HI, basis_value[word][63:32]);
      spi_write(COMMAND, 32'h8);
    end
    spi_write(COMMAND, 32'h1);
    spi_read(STATUS, status);
    $display("STATUS %h after the basis swap", status);
    if (status[6:3] !== 4'b0100) begin
      fail($sformatf("STATUS reads %h after the basis swap, expected bank 1 with no error", status));
    end
  endtask

  task automatic fail(input string reason);
    failures++;
    $display("%0.2f ns: %s", $realtime, reason);
  endtask

  initial begin
    logic [31:0] status;

    // chip reset after a few clocks
    #2.0;
    repeat (4) @(posedge clk_core);
    #1.0;
    rst_n = 1'b0;
    @(negedge clk_core);
    checking = 1'b1;
    phase = "reset";
    repeat (RESET_CYCLES) @(posedge clk_core);

    // release and initialization pass
    #1.0;
    rst_n = 1'b1;
    phase = "initialization";
    repeat (INITIALIZATION_CYCLES + 16) @(posedge clk_core);

    // INIT_DONE and sampling
    phase = "idle";
    spi_read(STATUS, status);
    $display("STATUS %h after the initialization pass", status);
    if (^status === 1'bx || !status[0]) begin
      fail($sformatf("STATUS reads %h after the initialization pass, INIT_DONE must be set", status));
    end

    // a centroid and a basis word read back as zero
    phase = "memory";
    check_cleared({2'd2, 3'd0, 9'd301}, "centroid");
    check_cleared({2'd3, 3'd0, 9'd45}, "basis");

    // The refractory time is cleared so that each second spike, two sweeps after its neighbour's,
    // is detected. Both host tasks end within the first two sweeps.
    phase = "digitizer";
    fork
      stream();
      begin
        spi_write(REFRACTORY, 32'd0);
        load_basis();
        spi_read(STATUS, status);
        $display("STATUS %h while samples are taken", status);
        if (^status === 1'bx || !status[7]) begin
          fail($sformatf("STATUS reads %h while samples are taken, ADC_RUNNING must be set", status));
        end
      end
    join

    phase = "events";
    repeat (DRAIN_CYCLES) @(posedge clk_core);

    // counters against the bus
    phase = "counters";
    spi_read(DETECTIONS, status);
    $display("DETECTIONS %h", status);
    if (status !== SPIKES) begin
      fail($sformatf("DETECTIONS reads %h, expected %0d", status, SPIKES));
    end
    spi_read(EVENTS, status);
    $display("EVENTS %h", status);
    if (status !== received) begin
      fail($sformatf("EVENTS reads %h, but %0d events came out on the bus", status, received));
    end

    phase = "idle";
    repeat (256) @(posedge clk_core);

    // verdict
    if (received < SPIKES) begin
      fail($sformatf("%0d events came out on the bus, at least %0d expected", received, SPIKES));
    end
    if (unknown_cycles > 0) begin
      fail($sformatf("a control output was unknown or evt_data not low in %0d of %0d core cycles, the last at %0.2f ns (%s)",
                     unknown_cycles, cycles, last_unknown, last_phase));
    end
    if (failures == 0) begin
      $display("FOUR-STATE PASS: %0d core cycles after reset (%0d in reset), %0d events, no control output unknown",
               cycles - reset_cycles, reset_cycles, received);
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d failures in %0d core cycles after reset (%0d in reset), %0d events",
             failures, cycles - reset_cycles, reset_cycles, received);
    $fatal(1);
  end

endmodule
