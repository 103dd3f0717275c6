source flow/setup.tcl
load_stage scan
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core: ring fed by the VDD and VSS pads, rails on Metal1 taken up to a TopMetal1 and TopMetal2 mesh
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10 -spacings 3 -core_offsets 5 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# macros: their VDD!, VDDARRAY! and VSS! bars run north on Metal4, so Metal5 straps across them reach TopMetal1
define_pdn_grid -name sram_grid -macro -cells $sram_masters -grid_over_boundary -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2 -pitch 20 -offset 4
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

save_stage grid
