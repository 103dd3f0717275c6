source flow/setup.tcl
load_stage scan_stitch

# Every macro output is registered by the first cell it meets, and the placer pulls some of those registers
# hundreds of microns toward their loads (basis, event and queue macros). Each goes back to the row beside its
# pin, on the side that the pins face, before legalization.
set block [ord::get_db_block]
set row_height_dbu [ord::microns_to_dbu $row_height]
set halo_dbu [ord::microns_to_dbu $macro_halo]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
    if {[llength $loads] != 1} continue
    set register [[lindex $loads 0] getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set y [expr {[$box yMin] - $halo_dbu - $row_height_dbu}]
    } else {
      set y [expr {[$box yMax] + $halo_dbu}]
    }
    $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $y
  }
}

# The hold delay pair ahead of each macro input likewise goes beside its pin, so that the pin sees the delay
# cell's own slew and not that of a long wire.
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set y [expr {[$box yMin] - $halo_dbu - 2 * $row_height_dbu}]
    } else {
      set y [expr {[$box yMax] + $halo_dbu + $row_height_dbu}]
    }
    set second [$driver getInst]
    $second setLocation $pin_x $y
    set first [[[$second findITerm A] getNet] getFirstOutput]
    if {$first ne "NULL" && [string match sg13g2_dlygate* [[[$first getInst] getMaster] getName]]} {
      [$first getInst] setLocation [expr {$pin_x - [[[$first getInst] getMaster] getWidth]}] $y
    }
  }
}

estimate_parasitics -placement

# electrical repair
repair_design

# Legalization costs the repaired paths up to 0.1 ns here, so repair aims that much above zero. The delay
# cells ahead of the macros' inputs are for hold: no buffer is removed.
repair_timing -setup -setup_margin 0.15 -sequence "sizeup,swap,buffer,clone,split" -verbose

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_slack place
report_design_area
save_stage place
