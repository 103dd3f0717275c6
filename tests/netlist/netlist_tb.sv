module netlist_tb;

  dursley_tb bench ();

  // activity window
  string saif_file;
  real   from_ns;
  real   to_ns;

  // The SAIF writer counts its duration from time zero and keeps no way to stop, so the run
  // ends at the window's end and the converter takes the duration from the printed window.
  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
      if (!$value$plusargs("saif_from_ns=%f", from_ns) || !$value$plusargs("saif_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("ACTIVITY FAIL no window");
        $finish;
      end
      #(from_ns);
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
      $display("ACTIVITY WINDOW %0.1f %0.1f", from_ns, to_ns);
      #(to_ns - from_ns);
      $display("ACTIVITY END %0.1f", $realtime);
      $finish;
    end
  end

  // first STATUS read with BIST_DONE set, and event frames after it
  int          spi_edges = 0;
  logic [7:0]  spi_command = '0;
  logic [31:0] spi_data = '0;
  bit          bist_read = 1'b0;
  int          events_after_bist = 0;

  always @(negedge bench.spi_cs_n) spi_edges = 0;

  always @(posedge bench.spi_sclk) begin
    if (!bench.spi_cs_n) begin
      spi_edges++;
      if (spi_edges <= 8) spi_command = {spi_command[6:0], bench.spi_mosi};
    end
  end

  always @(negedge bench.spi_sclk) begin
    if (!bench.spi_cs_n && spi_edges >= 16 && spi_edges <= 47) spi_data[47 - spi_edges] = bench.spi_miso;
  end

  always @(posedge bench.spi_cs_n) begin
    if (spi_edges == 48 && spi_command == 8'h03 && spi_data[2] && !bist_read) begin
      bist_read = 1'b1;
      $display("BIST STATUS %08h BIST_FAIL %03h at %0.1f ns", spi_data, spi_data[25:16], $realtime);
    end
  end

  always @(negedge bench.evt_clk) begin
    if (bist_read && bench.evt_valid && bench.evt_frame) events_after_bist++;
  end

  final begin
    if (bist_read) $display("BIST EVENTS AFTER %0d", events_after_bist);
  end

endmodule

// enables at a macro clock edge that neither reads nor writes
module sram_enable_monitor (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_REN,
  input logic A_WEN,
  input logic A_BIST_CLK,
  input logic A_BIST_MEN,
  input logic A_BIST_REN,
  input logic A_BIST_WEN
);

  longint edges = 0;
  longint idle_enables = 0;
  longint bist_edges = 0;
  longint bist_idle_enables = 0;

  always @(posedge A_CLK) begin
    edges++;
    if (A_MEN && !A_REN && !A_WEN) idle_enables++;
  end

  always @(posedge A_BIST_CLK) begin
    bist_edges++;
    if (A_BIST_MEN && !A_BIST_REN && !A_BIST_WEN) bist_idle_enables++;
  end

  final begin
    $display("SRAM ENABLE %m %0d %0d %0d %0d", edges, idle_enables, bist_edges, bist_idle_enables);
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_enable_monitor enable_monitor (.*);
bind RM_IHPSG13_1P_64x64_c2_bm_bist sram_enable_monitor enable_monitor (.*);
bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_enable_monitor enable_monitor (.*);
bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_enable_monitor enable_monitor (.*);
