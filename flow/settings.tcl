set top dursley_chip

# floorplan
# The core outline is that of the RTL freeze, which gave 53% starting utilization, and every later revision
# keeps it, because the die of 2,638 x 2,638 um is a goal of the limits.
set target_utilization 0.53
set core_size {1896.96 1897.56}
set site CoreSite
set site_width 0.48
set row_height 3.78
set manufacturing_grid 0.005

# pad ring: bond pad and seal-ring offset as the platform's pad.tcl, then the pads' depth
set pad_depth 180
set pad_ring_offset [expr {70 + 70}]
set core_margin 50

# pads from west to east and from south to north; a port name, or VDD, VSS, IOVDD or IOVSS
set pad_order(south) {
  IOVSS VDD IOVDD VSS IOVSS scan_en test_mode spi_sclk spi_cs_n clk_core
  spi_mosi spi_miso rst_n IOVDD VDD IOVSS VSS IOVDD
}
set pad_order(west) {
  IOVSS adc_data[0] adc_data[1] adc_data[2] VSS adc_data[3] adc_data[4] adc_clk
  adc_frame IOVDD adc_data[5] adc_data[6] adc_data[7] VDD adc_data[8] adc_data[9] IOVSS IOVDD
}
set pad_order(east) {
  IOVSS VDD IOVDD IOVSS VSS IOVDD evt_ready evt_data[0] evt_data[1] evt_data[2]
  evt_data[3] evt_clk evt_valid evt_frame evt_data[4] evt_data[5] evt_data[6] evt_data[7]
}
set pad_order(north) {
  IOVSS IOVDD VDD IOVSS IOVDD VSS IOVSS IOVDD IOVSS IOVDD VDD IOVSS IOVDD VSS
  IOVSS IOVDD IOVSS IOVDD
}
set supply_master(VDD) sg13g2_IOPadVdd
set supply_master(VSS) sg13g2_IOPadVss
set supply_master(IOVDD) sg13g2_IOPadIOVdd
set supply_master(IOVSS) sg13g2_IOPadIOVss

# macro rows from south to north: wrapper instance, row, end of the row, side its pins face
set macro_plan {
  u_filter_mem      A west up
  u_history_mem_0   A east up
  u_queue_mem       M west down
  u_basis_mem       M east down
  u_history_mem_1   B west down
  u_history_mem_2   B east down
  u_centroid_mem_0  C west up
  u_centroid_mem_1  C east up
  u_centroid_mem_2  D west down
  u_event_mem       D east down
}
set macro_row_order {A M B C D}

# height of the logic bands (below M, between M and B, between C and D) as shares of what the rows leave
set band_share {0.47 0.28 0.25}
set back_to_back_gap 7.56
set macro_halo 10
set channel_min 100

# northeast corner of the core: no rows, cells or metal below TopMetal2
set keepout_size 300
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# routing
set signal_layers {Metal1 Metal5}
set global_route_layers {Metal2 Metal5}

# clk_core register spread at slow on the global route's estimate, over which detailed routing does not start
set clock_spread_limit 0.5

# Wire resistance (kohm/um) and capacitance (pF/um) of the global-route estimate, at the nominal corner. They
# are a least-squares fit of the extracted totals of every net over 20 um to its routed length per layer, on
# the clean detailed route. The platform's figures put Metal5 at 0.086 fF/um, where the extractor gives
# 0.19, and its resistance is 1.4 to 5.8 times the extracted one.
set layer_rc {
  Metal2 0.44e-3 1.486e-4
  Metal3 0.44e-3 1.747e-4
  Metal4 0.44e-3 1.834e-4
  Metal5 0.44e-3 1.893e-4
}

# Resistance and capacitance factors on the clock nets of a routed estimate, by level. Each capacitance factor
# is the extracted wire capacitance over the raw estimate, summed over every clock net of that level on a full
# build of 19689bf at slow (make wire-correlation CORRELATION_NETS=clock). Trunk nets carry the clock_trunk
# rule, whose double spacing the estimate does not see. Resistance keeps the layer figures: the extracted sum
# is about three times the estimate on clock and signal nets alike, mostly vias and pin access, while the stage
# delays of upper and leaf nets agreed within 2 ps at the median.
set clock_rc_scale(trunk) {1.0 0.777}
set clock_rc_scale(upper) {1.0 0.951}
set clock_rc_scale(leaf) {1.0 0.968}

# corner factors on wire capacitance, as in sign-off's SPEF
set rc_scale(slow) 1.12
set rc_scale(fast) 0.88
set rc_scale(typical) 1.0
