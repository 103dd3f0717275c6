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

# Each revision tie stays where the placer put it, on the nearest free sites, with its opposite tie two sites
# east of it, and both are fixed.
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    lappend fixed_boxes [$inst getBBox]
  }
}
proc free_sites {x1 y1 x2 y2} {
  foreach box $::fixed_boxes {
    if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
      return 0
    }
  }
  return 1
}
set site_dbu [ord::microns_to_dbu $site_width]
foreach tie [$block getInsts] {
  if {![string match *u_metal_revision*u_tie [$tie getName]]} continue
  set opposite [$block findInst [string map {u_tie u_opposite} [$tie getName]]]
  set width [expr {[[$tie getMaster] getWidth] + 2 * $site_dbu + [[$opposite getMaster] getWidth]}]
  lassign [$tie getLocation] tie_x tie_y
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [expr {[$box xMin] + (max(0, min($tie_x, [$box xMax] - $width) - [$box xMin]) / $site_dbu) * $site_dbu}]
    for {set step 0} {$step < 200} {incr step} {
      set left [expr {$x + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * 4 * $site_dbu}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
      if {[free_sites $left [$box yMin] [expr {$left + $width}] [$box yMax]]} {
        set distance [expr {abs($left - $tie_x) + abs([$box yMin] - $tie_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $left [$box yMin] [$row getOrient]]
        }
        break
      }
    }
  }
  lassign $best distance x y orient
  foreach inst [list $tie $opposite] {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend fixed_boxes [$inst getBBox]
    set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_dbu}]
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
