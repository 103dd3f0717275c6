source flow/setup.tcl

read_verilog $out/synth/$top.v
link_design $top
read_constraints
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
connect_supplies

proc snap {value step {way ceil}} {
  set steps [expr {$way eq "ceil" ? ceil($value / $step - 1e-9) : floor($value / $step + 1e-9)}]
  return [expr {round($steps * $step / $::manufacturing_grid) * $::manufacturing_grid}]
}

proc masters_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The RTL's hold delay cells are buffers to the resizer, which strips them here and again in timing-driven
# placement. Fixing the nets that they drive keeps them, where fixing the cells stops repair on their inputs.
set_dont_use $dont_use_cells
foreach cell [get_cells -filter "ref_name =~ sg13g2_dlygate*" *] {
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# the mapper's buffers go, and repair puts back what the layout needs
remove_buffers

# The revision field's ties are cells of their own, each with its opposite beside it, so none is shared.
set_dont_touch [get_cells *u_metal_revision*]
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells *u_metal_revision*] -filter "direction == output"]]

# constants from one tie cell each way, one tie for each load
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# cell and macro area
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e12}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set macros {}
set row_height_of {}
set row_width_of {}
foreach {wrapper row end facing} $macro_plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$wrapper.*u_sram" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro of $wrapper: found [llength $found] instances"
  }
  set inst [lindex $found 0]
  set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
  set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
  lappend macros [list $inst $row $end $facing $width $height]
  if {![dict exists $row_height_of $row] || [dict get $row_height_of $row] < $height} {
    dict set row_height_of $row $height
  }
  dict lappend row_width_of $row $width
}

set stack $back_to_back_gap
foreach row $macro_row_order {
  set stack [expr {$stack + [dict get $row_height_of $row]}]
}
set widest 0
dict for {row widths} $row_width_of {
  set widest [expr {max($widest, [tcl::mathop::+ {*}$widths] + $channel_min)}]
}
set side_needed [expr {max($widest, $stack + 3 * $channel_min + 2 * $macro_halo)}]
if {min([lindex $core_size 0], [lindex $core_size 1]) < $side_needed} {
  utl::error FLW 1 [format "core of %s um is too small for the macro rows, which need %.0f um" $core_size $side_needed]
}

set margin [expr {$pad_ring_offset + $pad_depth + $core_margin}]
set core_x [snap $margin $site_width]
set core_y [snap $margin $row_height]
set core_width [snap [lindex $core_size 0] $site_width]
set core_height [snap [lindex $core_size 1] $row_height]
set die_size [expr {ceil(max($core_x + $core_width, $core_y + $core_height) + $margin)}]
initialize_floorplan -site $site -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set core_width [expr {[$core dx] / 1000.0}]
set core_height [expr {[$core dy] / 1000.0}]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring
proc pad_of_port {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  error "no pad on port $port"
}

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_ring_offset

foreach side {south west east north} {
  set row IO_[string toupper $side]
  set names {}
  foreach entry $pad_order($side) {
    if {[info exists supply_master($entry)]} {
      set spare {}
      foreach inst [masters_of $supply_master($entry)] {
        set name [$inst getName]
        if {[string match *$side* $name] && $name ni $names} {
          lappend spare $name
        }
      }
      if {![llength $spare]} {
        error "no $entry pad left for the $side side"
      }
      lappend names [lindex [lsort -dictionary $spare] 0]
    } else {
      lappend names [pad_of_port $entry]
    }
  }
  place_pads -row $row {*}$names
}
foreach inst [masters_of sg13g2_IOPad*] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    error "pad [$inst getName] has no place in the pad order"
  }
}
place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
    sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

# macro rows; the pins lie on each macro's south edge in R0, so MX turns them north
set free [expr {$core_height - $stack}]
lassign [lmap share $band_share { expr {$share * $free} }] band_low band_middle band_high
set row_y(A) 0
set row_y(M) [expr {$row_y(A) + [dict get $row_height_of A] + $band_low}]
set row_y(B) [expr {$row_y(M) + [dict get $row_height_of M] + $band_middle}]
set row_y(C) [expr {$row_y(B) + [dict get $row_height_of B] + $back_to_back_gap}]
set row_y(D) [expr {$core_height - [dict get $row_height_of D]}]
foreach macro $macros {
  lassign $macro inst row end facing width height
  set x [expr {$end eq "west" ? 0 : $core_width - $width}]
  if {$row eq [lindex $macro_row_order end] && $end eq "east"} {
    set x [expr {$core_width - $keepout_size - $macro_halo - $width}]
  }
  set x [expr {$core_x + [snap $x $site_width [expr {$end eq "west" ? "ceil" : "floor"}]]}]
  set y [expr {$core_y + [snap $row_y($row) $row_height]}]
  if {$row eq "D"} {
    set y [expr {$core_y + $core_height - $height}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$facing eq "up" ? "MX" : "R0"}] -exact
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel_min

# northeast keep-out: no rows, no cells, and routing obstructions up to TopMetal1
set keepout [list [expr {$core_x + $core_width - $keepout_size}] [expr {$core_y + $core_height - $keepout_size}] \
  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
lassign [lmap value $keepout { expr {round($value * 1000)} }] keep_x1 keep_y1 keep_x2 keep_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y1 || [$box yMin] >= $keep_y2 || [$box xMax] <= $keep_x1 || [$box xMin] >= $keep_x2} {
    continue
  }
  set site_dbu [[$row getSite] getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set site_obj [$row getSite]
  set x_min [$box xMin]
  set y_min [$box yMin]
  set x_max [$box xMax]
  odb::dbRow_destroy $row
  if {$keep_x1 - $x_min >= $channel_min * 1000} {
    set count [expr {($keep_x1 - $x_min) / $site_dbu}]
    odb::dbRow_create $block ${name}_west $site_obj $x_min $y_min $orient HORIZONTAL $count $site_dbu
  }
  if {$x_max - $keep_x2 >= $channel_min * 1000} {
    set count [expr {($x_max - $keep_x2) / $site_dbu}]
    odb::dbRow_create $block ${name}_east $site_obj $keep_x2 $y_min $orient HORIZONTAL $count $site_dbu
  }
}
odb::dbBlockage_create $block $keep_x1 $keep_y1 $keep_x2 $keep_y2
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $keep_x1 $keep_y1 $keep_x2 $keep_y2
}

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height / 1e6)}]
set handle [open $out/reports/floorplan.txt w]
foreach {label value} [list \
  "die (um)" [format "%.2f x %.2f" $die_size $die_size] \
  "core (um)" [format "%.2f x %.2f at (%.2f, %.2f)" $core_width $core_height $core_x $core_y] \
  "cell area (mm2)" [format "%.4f" $cell_area] \
  "macro area (mm2)" [format "%.4f" $macro_area] \
  "utilization (%)" [format "%.1f" [expr {100 * $utilization}]] \
  "keep-out (um)" [format "%.2f %.2f %.2f %.2f" {*}$keepout]] {
  puts [format "%-18s %s" $label $value]
  puts $handle [format "%-18s %s" $label $value]
}
close $handle
save_stage floorplan
