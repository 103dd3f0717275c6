source flow/setup.tcl
load_stage grid
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cluster contents, west to east in one row; each tie feeds the inputs of the cells that follow it
set cluster_cells {
  tie0   sg13g2_tielo          {}
  nand2  sg13g2_nand2_1        {A tie0 B tie0}
  nor2   sg13g2_nor2_1         {A tie0 B tie0}
  inv1   sg13g2_inv_1          {A tie0}
  inv2   sg13g2_inv_2          {A tie0}
  tie1   sg13g2_tielo          {}
  andor  sg13g2_a21o_1         {A1 tie1 A2 tie1 B1 tie1}
  mux2   sg13g2_mux2_1         {A0 tie1 A1 tie1 S tie1}
  tie2   sg13g2_tielo          {}
  xor2   sg13g2_xor2_1         {A tie2 B tie2}
  buffer sg13g2_buf_4          {A tie2}
  delay  sg13g2_dlygate4sd3_1  {A tie2}
  flop   sg13g2_dfrbp_1        {D tie2 CLK tie2 RESET_B tie2}
}

# two free sites between cells, for the placement padding of their neighbours
set gap [expr {2 * [ord::microns_to_dbu $site_width]}]
set cluster_width [expr {-$gap}]
foreach {kind master pins} $cluster_cells {
  incr cluster_width [expr {[[$db findMaster $master] getWidth] + $gap}]
}

# Clusters stay clear of the macros by their halo and 10 um more, and of a pin edge by their halo and 25 um
# more, where the macro's output registers and input delay cells are placed.
set clear [ord::microns_to_dbu [expr {$macro_halo + 10}]]
set clear_pins [ord::microns_to_dbu [expr {$macro_halo + 25}]]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pins_low 0
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set pins_low [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
      break
    }
  }
  lappend blocked [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - ($pins_low ? $clear_pins : $clear)}] \
    [expr {[$box xMax] + $clear}] [expr {[$box yMax] + ($pins_low ? $clear : $clear_pins)}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
    [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
}

# The rows and the blocked areas go to flow/spare_sites.py, which returns the clusters' places. It samples
# every row each 10 um, so a cell's centre lies within 5 um of a sample on its own row, and a reach of 94.5 um
# keeps every cell within 100 um of a cluster's centre. Sampled 20 um apart with a reach of 98 um, a trial
# left a register 106.5 um away.
file mkdir $out/spares
set handle [open $out/spares/rows.txt w]
puts $handle "dbu $dbu\ncluster_width $cluster_width\ngap $gap\nreach [ord::microns_to_dbu 94.5]\npitch [ord::microns_to_dbu 160]\nsample [ord::microns_to_dbu 10]"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $handle "row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSpacing]"
}
foreach box $blocked {
  puts $handle "blocked $box"
}
close $handle
exec python3 flow/spare_sites.py $out/spares/rows.txt $out/spares/places.txt
set handle [open $out/spares/places.txt]
set summary [gets $handle]
set places {}
while {[gets $handle line] >= 0} {
  lappend places $line
}
close $handle

# cells and ties, fixed in place and kept from the resizer; the flop stays free of dont_touch, since the tree
# builder stops on a dont_touch register (ODB-0370)
set index 0
foreach place $places {
  lassign $place x y orient
  foreach {kind master pins} $cluster_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [expr {[[$inst getMaster] getWidth] + $gap}]
    if {[string match tie* $kind]} {
      set net [odb::dbNet_create $block spare_${index}_${kind}_net]
      [$inst findITerm L_LO] connect $net
      continue
    }
    foreach {pin tie} $pins {
      [$inst findITerm $pin] connect [$block findNet spare_${index}_${tie}_net]
    }
  }
  incr index
}
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set handle [open $out/reports/spares.txt w]
puts $handle [format "spare clusters: %s, %d cells each, %.1f um wide" $summary [expr {[llength $cluster_cells] / 3}] \
  [expr {$cluster_width / double($dbu)}]]
close $handle
save_stage spares
