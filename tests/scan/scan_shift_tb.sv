module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 4096;
  localparam int WINDOW = 256;

  logic       clk_core = 1'b0;
  logic [9:0] adc_data = '0;
  logic [7:0] evt_data;

  logic       driven [CHAINS][MAX_CYCLES];
  logic       seen [CHAINS][MAX_CYCLES];
  int         in_bit [CHAINS];
  int         out_bit [CHAINS];
  int         flops [CHAINS];
  int         expected [CHAINS];
  int         chains;

  dursley_chip u_chip (
    .clk_core  (clk_core),
    .rst_n     (1'b1),
    .adc_clk   (1'b0),
    .adc_frame (1'b0),
    .adc_data  (adc_data),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (),
    .evt_clk   (),
    .evt_frame (),
    .evt_valid (),
    .evt_data  (evt_data),
    .evt_ready (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1)
  );

  // 25 MHz shift clock
  always #20 clk_core = ~clk_core;

  // chains as the stitching reported them
  task automatic read_chains(input string path);
    int    handle;
    int    chain;
    int    falling;
    int    cycles;
    real   wire_mm;
    string header;
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot read %s", path);
    void'($fgets(header, handle));
    chains = 0;
    while (!$feof(handle) && chains < CHAINS) begin
      if ($fscanf(handle, "%d adc_data[%d] evt_data[%d] %d %d %d %f", chain, in_bit[chains], out_bit[chains],
          flops[chains], falling, cycles, wire_mm) == 7) begin
        expected[chains] = cycles;
        chains++;
      end
    end
    $fclose(handle);
    if (chains != CHAINS) $fatal(1, "%s lists %0d chains", path, chains);
  endtask

  // cycles after which the chain's output repeats its input over the whole window, or -1
  function automatic int latency(input int chain, input int cycles);
    for (int delay = 0; delay + WINDOW <= cycles; delay++) begin
      bit same = 1'b1;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== driven[chain][cycle - delay]) begin
          same = 1'b0;
          break;
        end
      end
      if (same) return delay;
    end
    return -1;
  endfunction

  initial begin
    string       path;
    int          cycles;
    int          failures;
    int          measured;
    logic [31:0] lfsr [CHAINS];

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    read_chains(path);
    cycles = 0;
    foreach (expected[chain]) cycles = expected[chain] > cycles ? expected[chain] : cycles;
    cycles += WINDOW;
    if (cycles > MAX_CYCLES) $fatal(1, "chains too long for the bench");
    foreach (lfsr[chain]) lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);

    // the tester drives after the rising edge and strobes before the next one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_core);
      #5;
      foreach (lfsr[chain]) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        driven[chain][cycle] = lfsr[chain][0];
        adc_data[in_bit[chain]] = lfsr[chain][0];
      end
      #25;
      foreach (lfsr[chain]) seen[chain][cycle] = evt_data[out_bit[chain]];
    end

    failures = 0;
    for (int chain = 0; chain < chains; chain++) begin
      measured = latency(chain, cycles);
      if (measured == expected[chain]) begin
        $display("PASS chain %0d adc_data[%0d] to evt_data[%0d]: %0d flops, pattern out after %0d cycles",
          chain, in_bit[chain], out_bit[chain], flops[chain], measured);
      end else begin
        failures++;
        if (measured < 0) begin
          $display("FAIL chain %0d adc_data[%0d] to evt_data[%0d]: %0d flops, pattern never came out (expected after %0d cycles)",
            chain, in_bit[chain], out_bit[chain], flops[chain], expected[chain]);
        end else begin
          $display("FAIL chain %0d adc_data[%0d] to evt_data[%0d]: %0d flops, pattern out after %0d cycles, expected %0d",
            chain, in_bit[chain], out_bit[chain], flops[chain], measured, expected[chain]);
        end
      end
    end
    if (failures) $fatal(1, "scan shift failed on %0d of %0d chains", failures, chains);
    $display("scan shift passed on %0d chains", chains);
    $finish;
  end

endmodule
