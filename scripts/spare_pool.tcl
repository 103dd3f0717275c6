set database [expr {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne "" ? $::env(CHECK_ODB) : "$::env(FLOW_OUT)/place.odb"}]
set reach 100.0
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# what every cluster holds, by the name's last word
set kinds {
  nand2 sg13g2_nand2_1  nor2 sg13g2_nor2_1  inv1 sg13g2_inv_1  inv2 sg13g2_inv_2  andor sg13g2_a21o_1
  mux2 sg13g2_mux2_1  xor2 sg13g2_xor2_1  buffer sg13g2_buf_4  delay sg13g2_dlygate4sd3_1
  flop sg13g2_dfrbp_1  tie0 sg13g2_tielo  tie1 sg13g2_tielo  tie2 sg13g2_tielo
}

# spares that a metal change has taken into use, one name a line, as the ECO lists them; a spare whose
# input only adds gate area to a net against an antenna is marked 'antenna' after its name
set in_use [dict create]
set relief [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set handle [open $::env(SPARES_USED)]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line name role
    dict set in_use $name 0
    if {$role eq "antenna"} {
      dict set relief $name 1
    }
  }
  close $handle
}

# a copy for the check's own test: the cluster that is nearest to most cells removed
if {[info exists ::env(SPARE_FAULT)]} {
  set nearest_count [dict create]
}

# clusters by index
set clusters [dict create]
set spare_area 0
set cell_area 0
set macro_area 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$master isCore] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_(\w+)$} $name -> index kind]} {
    dict lappend clusters $index [list $kind $inst]
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  lappend cells $inst
}

# each cluster: every kind once, fixed, inputs on its own ties, outputs open, dont_touch but the flop
set centres {}
dict for {index members} $clusters {
  set found [dict create]
  set x1 inf
  set y1 inf
  set x2 -inf
  set y2 -inf
  foreach member $members {
    lassign $member kind inst
    dict incr found $kind
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
    if {![dict exists $kinds $kind] || [[$inst getMaster] getName] ne [dict get $kinds $kind]} {
      lappend failures "[$inst getName] is a [[$inst getMaster] getName]"
      continue
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend failures "[$inst getName] is [$inst getPlacementStatus], not FIRM"
    }
    if {$kind ne "flop" && ![$inst isDoNotTouch]} {
      lappend failures "[$inst getName] is not dont_touch"
    }
    if {[dict exists $in_use [$inst getName]]} {
      dict set in_use [$inst getName] 1
      set driving 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set driving 1
        }
      }
      if {[dict exists $relief [$inst getName]]} {
        set input [$inst findITerm A]
        if {$driving || $input eq "NULL" || [$input getNet] eq "NULL" ||
            [regexp {^spare_\d+_tie\d_net$} [[$input getNet] getName]]} {
          lappend failures "[$inst getName] is listed against an antenna but drives a net or has no input on one"
        }
      } elseif {!$driving} {
        lappend failures "[$inst getName] is listed in use but drives nothing"
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        if {[string match tie* $kind]} {
          if {$net eq "NULL" || [$net getName] ne "spare_${index}_${kind}_net"} {
            lappend failures "[$inst getName] does not drive its tie net"
          }
        } elseif {$net ne "NULL"} {
          lappend failures "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
      } elseif {$net eq "NULL" || ![regexp "^spare_${index}_tie\\d_net$" [$net getName]]} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on one of its cluster's ties"
      }
    }
  }
  foreach {kind master} $kinds {
    if {![dict exists $found $kind] || [dict get $found $kind] != 1} {
      lappend failures "spare cluster $index holds [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}] of $kind"
    }
  }
  lappend centres [list $index [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
}

dict for {name seen} $in_use {
  if {!$seen} {
    lappend failures "$name is listed in use but is no spare"
  }
}

# every standard cell's distance to the nearest cluster centre
set worst 0
set worst_cell ""
set distances {}
foreach inst $cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest inf
  set nearest_index ""
  foreach centre $centres {
    lassign $centre index cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_index $index
    }
  }
  lappend distances $nearest
  if {[info exists nearest_count]} {
    dict incr nearest_count $nearest_index
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}

if {[info exists ::env(SPARE_FAULT)]} {
  set most ""
  dict for {index count} $nearest_count {
    if {$most eq "" || $count > [dict get $nearest_count $most]} {
      set most $index
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[string match spare_${most}_* [$net getName]]} {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
  foreach member [dict get $clusters $most] {
    [lindex $member 1] setDoNotTouch 0
    odb::dbInst_destroy [lindex $member 1]
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  puts "removed spare cluster $most, nearest to [dict get $nearest_count $most] cells"
  write_db $::env(SPARE_FAULT)
  exit 0
}

# revision field: per bit a tie-low and a tie-high side by side, both FIRM and dont_touch, one driving the
# bit's own net and the other open
proc loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend found $other
    }
  }
  return $found
}
set revision_bits 0
set revision 0
set revision_nets {}
foreach inst [$block getInsts] {
  if {![regexp {u_metal_revision\.g_bit\\?\[(\d)\\?\]\.u_tie$} [$inst getName] -> bit]} continue
  incr revision_bits
  set opposite [$block findInst [string map {u_tie u_opposite} [$inst getName]]]
  if {$opposite eq "NULL"} {
    lappend failures "revision bit $bit has no opposite tie"
    continue
  }
  set masters [lsort [list [[$inst getMaster] getName] [[$opposite getMaster] getName]]]
  set gap [expr {hypot([[$inst getBBox] xMin] - [[$opposite getBBox] xMin], [[$inst getBBox] yMin] - [[$opposite getBBox] yMin]) / $dbu}]
  if {$masters ne {sg13g2_tiehi sg13g2_tielo} || $gap > 5} {
    lappend failures "revision bit $bit: $masters, [format %.2f $gap] um apart"
  }
  set driving {}
  foreach cell [list $inst $opposite] {
    if {[$cell getPlacementStatus] ne "FIRM" || ![$cell isDoNotTouch]} {
      lappend failures "revision bit $bit: [$cell getName] is [$cell getPlacementStatus], dont_touch [$cell isDoNotTouch]"
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [llength [loads $iterm]]} {
        lappend driving $cell
        lappend revision_nets [[$iterm getNet] getName]
      }
    }
  }
  if {[llength $driving] != 1} {
    lappend failures "revision bit $bit: [llength $driving] of its two ties drive a load"
  } elseif {[[[lindex $driving 0] getMaster] getName] eq "sg13g2_tiehi"} {
    set revision [expr {$revision | (1 << $bit)}]
  }
}
if {$revision_bits != 4} {
  lappend failures "$revision_bits revision ties, not 4"
}
if {[llength [lsort -unique $revision_nets]] != [llength $revision_nets]} {
  lappend failures "revision bits share a net: $revision_nets"
}

set distances [lsort -real $distances]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cluster_count [dict size $clusters]
puts [format "metal revision in the ties       %d" $revision]
puts [format "spare clusters                   %d" $cluster_count]
foreach {kind master} $kinds {
  set count 0
  dict for {index members} $clusters {
    foreach member $members {
      if {[lindex $member 0] eq $kind} {
        incr count
      }
    }
  }
  puts [format "  %-8s %-22s %5d" $kind $master $count]
}
set spare_cells [expr {[llength [concat {*}[dict values $clusters]]]}]
puts [format "spares in use                    %d, as listed by the metal change" [dict size $in_use]]
puts [format "spare cells                      %d (%.2f%% of %d standard cells with them)" $spare_cells \
  [expr {100.0 * $spare_cells / ($spare_cells + [llength $cells])}] [expr {$spare_cells + [llength $cells]}]]
puts [format "spare cell area                  %.0f um2 (%.2f%% of the standard-cell area with them)" $spare_area \
  [expr {100.0 * $spare_area / ($spare_area + $cell_area)}]]
puts [format "utilization without spares (%%)   %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "utilization with spares (%%)      %.2f" [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]]
puts [format "distance to the nearest cluster  median %.1f um, 99%% %.1f um, worst %.1f um (%s)" \
  [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances [expr {int(0.99 * [llength $distances])}]] \
  $worst $worst_cell]
if {$worst > $reach} {
  lappend failures [format "%s is %.1f um from the nearest spare cluster, over %.0f um" $worst_cell $worst $reach]
}
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "spare pool: [llength $failures] failures"
  exit 1
}
puts "spare pool: pass"
