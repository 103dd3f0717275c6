source flow/kit.tcl
source flow/settings.tcl
set out $::env(FLOW_OUT)
set stage $::env(CLOCK_STAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef [kit_view $master lef]
}
define_corners typical
foreach lib [corner_libs typical] {
  read_liberty $lib
}
read_db $out/$stage.odb
set ::clock_tree_built 1
foreach file $::env(FLOW_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# The global route's estimate is read from its slow-corner file with the capacitance brought back to
# nominal. Routed stages are extracted.
# The extracted wires reach the timer only through a SPEF read back: annotated directly, the switching
# power of a routed stage read a third of its global route's.
if {[[ord::get_db_block] designIsRouted 0]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $out/reports/$stage.clock_power.spef
  read_spef $out/reports/$stage.clock_power.spef
} elseif {$stage eq "global_route"} {
  estimate_parasitics -placement
  set handle [open $out/global_route_estimate_slow.spef]
  set text [read $handle]
  close $handle
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [expr {1.0 / $rc_scale(slow)}] PF" text]} {
    error "no C_UNIT line in $out/global_route_estimate_slow.spef"
  }
  set spef $out/reports/global_route.clock_power.spef
  set handle [open $spef w]
  puts -nonewline $handle $text
  close $handle
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Clock nets switch at their clock's rate with every clock gate open, so the figure is an upper bound for
# the clock network at full load. It compares stages and trials and is no power figure: the group holds the
# tree's own cells and their wires, and the registers' clock pins count with the registers.
sta::redirect_string_begin
report_power -digits 4
set text [sta::redirect_string_end]
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  error "no Clock row in report_power: $text"
}
set tree 0
set delay 0
foreach cell [get_cells -filter "ref_name =~ sg13g2_*"] {
  set master [get_property $cell ref_name]
  if {![regexp {^sg13g2_(buf_|dlygate|inv_|slgcp_|lgcp_|mux2_)} $master]} continue
  set clocked 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clocked 1
    }
  }
  if {$clocked} {
    incr tree
    if {[string match sg13g2_dlygate* $master]} {
      incr delay
    }
  }
}
set line [format "%s at typical: clock network %.3f mW (internal %.3f, switching %.3f, leakage %.4f), %d clock cells, %d of them delay cells" \
  $stage [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $tree $delay]
puts $line
set handle [open $out/reports/$stage.clock_power.txt w]
puts $handle $line
close $handle
