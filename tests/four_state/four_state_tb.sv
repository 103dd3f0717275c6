module four_state_tb;

  localparam real CORE_NS = 8.68;
  localparam real ADC_NS = 86.8;
  localparam real SPI_HALF_NS = 25.0;
  localparam int RESET_CYCLES = 40;
  localparam int INITIALIZATION_CYCLES = 512;
  localparam int STREAM_SAMPLES = 400;
  localparam logic [6:0] COMMAND = 7'h02;
  localparam logic [6:0] STATUS = 7'h03;
  localparam logic [6:0] MEM_ADDR = 7'h11;
  localparam logic [6:0] MEM_RDATA_LO = 7'h14;
  localparam logic [6:0] MEM_RDATA_HI = 7'h15;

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
  int    unknown_cycles = 0;
  int    failures = 0;
  real   last_unknown;
  string last_phase;

  always @(negedge clk_core) begin
    if (checking) begin
      cycles++;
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

  // digitizer samples
  int seed = 1;

  task automatic stream(input int samples);
    int value;
    for (int index = 0; index < samples; index++) begin
      @(posedge adc_clk);
      #3.0;
      value = $random(seed) % 33;
      adc_frame = index % 384 == 0;
      adc_data = value[9:0];
    end
    @(posedge adc_clk);
    #3.0;
    adc_frame = 1'b0;
    adc_data = '0;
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

    phase = "digitizer";
    fork
      stream(STREAM_SAMPLES);
      begin
        repeat (100) @(posedge adc_clk);
        spi_read(STATUS, status);
      end
    join
    $display("STATUS %h while samples are taken", status);
    if (^status === 1'bx) begin
      fail($sformatf("STATUS reads %h while samples are taken", status));
    end

    phase = "idle";
    repeat (256) @(posedge clk_core);

    // verdict
    if (unknown_cycles > 0) begin
      fail($sformatf("a control output was unknown or evt_data not low in %0d of %0d core cycles, the last at %0.2f ns (%s)",
                     unknown_cycles, cycles, last_unknown, last_phase));
    end
    if (failures == 0) begin
      $display("FOUR-STATE PASS: %0d core cycles from reset, no control output unknown", cycles);
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d failures in %0d core cycles", failures, cycles);
    $fatal(1);
  end

endmodule
