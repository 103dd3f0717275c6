module dursley_chip (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       adc_clk,
  input  logic       adc_frame,
  input  logic [9:0] adc_data,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       evt_clk,
  output logic       evt_frame,
  output logic       evt_valid,
  output logic [7:0] evt_data,
  input  logic       evt_ready,
  input  logic       scan_en,
  input  logic       test_mode
);

  logic       core_clk_core;
  logic       core_rst_n;
  logic       core_adc_clk;
  logic       core_adc_frame;
  logic [9:0] core_adc_data;
  logic       core_spi_sclk;
  logic       core_spi_cs_n;
  logic       core_spi_mosi;
  logic       core_spi_miso;
  logic       core_evt_clk;
  logic       core_evt_frame;
  logic       core_evt_valid;
  logic [7:0] core_evt_data;
  logic       core_evt_ready;
  logic       core_scan_en;
  logic       core_test_mode;

  // west: digitizer
  sg13g2_IOPadIn pad_adc_clk   (.pad(adc_clk),   .p2c(core_adc_clk));
  sg13g2_IOPadIn pad_adc_frame (.pad(adc_frame), .p2c(core_adc_frame));

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_adc_data
    sg13g2_IOPadIn pad_adc_data (.pad(adc_data[bit_index]), .p2c(core_adc_data[bit_index]));
  end

  // east: event bus
  sg13g2_IOPadOut16mA pad_evt_clk   (.pad(evt_clk),   .c2p(core_evt_clk));
  sg13g2_IOPadOut16mA pad_evt_frame (.pad(evt_frame), .c2p(core_evt_frame));
  sg13g2_IOPadOut16mA pad_evt_valid (.pad(evt_valid), .c2p(core_evt_valid));
  sg13g2_IOPadIn      pad_evt_ready (.pad(evt_ready), .p2c(core_evt_ready));

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_evt_data
    sg13g2_IOPadOut16mA pad_evt_data (.pad(evt_data[bit_index]), .c2p(core_evt_data[bit_index]));
  end

  // south: clock, reset, host and test
  sg13g2_IOPadIn      pad_clk_core  (.pad(clk_core),  .p2c(core_clk_core));
  sg13g2_IOPadIn      pad_rst_n     (.pad(rst_n),     .p2c(core_rst_n));
  sg13g2_IOPadIn      pad_spi_sclk  (.pad(spi_sclk),  .p2c(core_spi_sclk));
  sg13g2_IOPadIn      pad_spi_cs_n  (.pad(spi_cs_n),  .p2c(core_spi_cs_n));
  sg13g2_IOPadIn      pad_spi_mosi  (.pad(spi_mosi),  .p2c(core_spi_mosi));
  sg13g2_IOPadOut16mA pad_spi_miso  (.pad(spi_miso),  .c2p(core_spi_miso));
  sg13g2_IOPadIn      pad_scan_en   (.pad(scan_en),   .p2c(core_scan_en));
  sg13g2_IOPadIn      pad_test_mode (.pad(test_mode), .p2c(core_test_mode));

  // core supply: two on each of north and south, one on each of east and west
  (* keep *) sg13g2_IOPadVdd pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_north_1 ();

  // I/O supply
  for (genvar pad_index = 0; pad_index < 2; pad_index++) begin : g_io_supply_west
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss ();
  end

  for (genvar pad_index = 0; pad_index < 2; pad_index++) begin : g_io_supply_east
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss ();
  end

  for (genvar pad_index = 0; pad_index < 3; pad_index++) begin : g_io_supply_south
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss ();
  end

  for (genvar pad_index = 0; pad_index < 7; pad_index++) begin : g_io_supply_north
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss ();
  end

  dursley_core u_core (
    .clk_core  (core_clk_core),
    .rst_n     (core_rst_n),
    .adc_clk   (core_adc_clk),
    .adc_frame (core_adc_frame),
    .adc_data  (core_adc_data),
    .spi_sclk  (core_spi_sclk),
    .spi_cs_n  (core_spi_cs_n),
    .spi_mosi  (core_spi_mosi),
    .spi_miso  (core_spi_miso),
    .evt_clk   (core_evt_clk),
    .evt_frame (core_evt_frame),
    .evt_valid (core_evt_valid),
    .evt_data  (core_evt_data),
    .evt_ready (core_evt_ready),
    .scan_en   (core_scan_en),
    .test_mode (core_test_mode)
  );

endmodule
