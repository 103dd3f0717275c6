source flow/setup.tcl
source flow/antenna.tcl

# Without a change the stage would write the base again as if changed, so it stops before loading anything.
set change [expr {[info exists ::env(METAL_CHANGE)] ? $::env(METAL_CHANGE) : ""}]
if {$change eq "" || ![file isfile $change]} {
  error "metal_eco: no change script at METAL_CHANGE '$change', so no database is written"
}

read_db $::env(METAL_BASE)
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_routing_rc

# the base's cells and nets, to show that the change adds, moves and resizes nothing
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# spare bookkeeping
set used {}
set touched {}
set changes {}

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp {^spare_\d+_tie\d_net$} [$net getName]])} {
      return 0
    }
  }
  return [expr {[lsearch -exact $::used [$inst getName]] < 0}]
}

# the free spares of every cluster, by kind, with the cluster's centre
proc free_clusters {} {
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index kind] || [string match tie* $kind]} continue
    if {![dict exists $clusters $index]} {
      dict set clusters $index [dict create x 0 y 0 count 0 free {}]
    }
    set box [$inst getBBox]
    dict with clusters $index {
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
      if {[spare_free $inst]} {
        dict set free $kind $inst
      }
    }
  }
  return $clusters
}

# the nearest cluster to a point that has every kind asked for free; the cells come back by kind
proc take_spares {kinds x y} {
  set best ""
  set best_distance inf
  dict for {index cluster} [free_clusters] {
    set missing 0
    foreach kind $kinds {
      if {![dict exists [dict get $cluster free] $kind]} {
        set missing 1
      }
    }
    if {$missing} continue
    set count [dict get $cluster count]
    set distance [expr {hypot([dict get $cluster x] / $count - $x, [dict get $cluster y] / $count - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no spare cluster with $kinds free"
  }
  set cells [dict create]
  foreach kind $kinds {
    set inst [[ord::get_db_block] findInst spare_${best}_$kind]
    lappend ::used [$inst getName]
    dict set cells $kind $inst
  }
  lappend ::changes [format "spares %-24s cluster %d, %.1f um from the point of use" $kinds $best \
    [expr {$best_distance / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  return $cells
}

# A pin moves to another net. Tie nets, revision ties and spares are dont_touch, so the hold is lifted for
# the move and put back after it.
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched [$old getName]
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    lappend ::touched [$net getName]
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::touched $name
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A revision bit reads 1 once its net moves from the tie-low to the tie-high beside it.
proc raise_revision_bit {bit} {
  set block [ord::get_db_block]
  set low [$block findInst "u_core.u_csr.u_metal_revision.g_bit\\\[$bit\\\].u_tie"]
  set high [$block findInst "u_core.u_csr.u_metal_revision.g_bit\\\[$bit\\\].u_opposite"]
  set revision [[$low findITerm L_LO] getNet]
  if {$revision eq "NULL"} {
    error "METAL_REVISION bit $bit already reads 1"
  }
  move_pin $low L_LO NULL
  move_pin $high L_HI $revision
  lappend ::changes "METAL_REVISION bit $bit: [$revision getName] moved from [$low getName] to [$high getName]"
}

# A net over the fanout limit of 8 hands groups of 8 loads by position to spare buffers from their nearest
# clusters, until it drives 8 pins at most, the buffers included. Antenna diodes are not counted, as sign-off
# does not count them.
proc limit_fanout {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    return
  }
  set loads [lsort -integer -index 0 $loads]
  set count [llength $loads]
  set buffers [expr {($count - 8 + 6) / 7}]
  for {set group 1} {$group <= $buffers} {incr group} {
    set members [lrange $loads [expr {$count - 8 * $group}] [expr {$count - 8 * $group + 7}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
    set buffer [dict get [take_spares {buffer} $x $y] buffer]
    set branch [new_net [$net getName]_$group]
    foreach member $members {
      set iterm [lindex $member 2]
      move_pin [$iterm getInst] [[$iterm getMTerm] getName] $branch
    }
    move_pin $buffer A $net
    move_pin $buffer X $branch
  }
  lappend ::changes "[$net getName]: $count loads, $buffers spare buffers"
}

# The global router takes the routed wires as they stand before the change, and after it routes the nets that
# lost their wires, keeping a tenth of each layer for the detailed router, as in the flow's ECO rounds.
set_routing_layers -signal [join $global_route_layers -] -clock [join $global_route_layers -]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.1
}
global_route -start_incremental

# the change, from spare cells
source $change
if {![llength $touched]} {
  error "metal_eco: $change changed no net"
}

# every net of the change within the fanout limit
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    limit_fanout $net
  }
}

# nothing added, moved or resized
foreach inst [$block getInsts] {
  set was [dict get $before_cells [$inst getName]]
  if {$was ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "[$inst getName] changed: $was"
  }
}
if {[llength [$block getInsts]] != [dict size $before_cells]} {
  error "cell count changed"
}

# the touched nets lose their wires and are routed again
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/reports/metal_eco.congestion.rpt -verbose
set fixed_nets [release_fixed_nets]
utl::teeStringBegin
detailed_route -output_drc $out/reports/metal_eco.drc.rpt -verbose 1
set route_log [utl::teeStringEnd]
fix_nets $fixed_nets

# A spare input that its new wire leaves over the antenna limit has the input of a free single-input spare
# of its own cluster joined to its net, whose gate area lowers the ratio, and the net is routed again. A
# diode would be a new cell. In release 1.3 the event-drop enable read 306.61 against 200 on Metal4 at the
# spare inverter that it feeds, 66 um from its gate.
set areas [antenna_gate_areas]
set relief_spares {}
for {set round 0} {$round < 2} {incr round} {
  check_antennas -report_file $out/reports/metal_eco.antenna_round$round.rpt
  set factors [antenna_violations $out/reports/metal_eco.antenna_round$round.rpt]
  if {![dict size $factors]} break
  global_route -start_incremental
  set first [llength $touched]
  dict for {pin factor} $factors {
    set slash [string last / $pin]
    set gate [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {![regexp {^spare_(\d+)_} [$gate getName] -> index]} {
      lappend changes "antenna: $pin over the limit by a factor of [format %.2f $factor], not a spare input"
      continue
    }
    set term [string range $pin [expr {$slash + 1}] end]
    set net [[$gate findITerm $term] getNet]
    set needed [expr {[dict get $areas [[$gate getMaster] getName]/$term] * ($factor / 0.9 - 1)}]
    set added {}
    foreach kind {buffer inv2 delay inv1} {
      set spare [$block findInst spare_${index}_$kind]
      if {$needed <= 0 || $spare eq "NULL" || ![spare_free $spare]} continue
      move_pin $spare A $net
      lappend used [$spare getName]
      lappend relief_spares [$spare getName]
      lappend added $kind
      set needed [expr {$needed - [dict get $areas [[$spare getMaster] getName]/A]}]
    }
    lappend changes "antenna: $pin over the limit by a factor of [format %.2f $factor], inputs of cluster $index's\
[join $added { and }] joined to [$net getName]"
  }
  foreach name [lsort -unique [lrange $touched $first end]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -verbose
  set fixed_nets [release_fixed_nets]
  utl::teeStringBegin
  detailed_route -output_drc $out/reports/metal_eco.drc.rpt -verbose 1
  append route_log [utl::teeStringEnd]
  fix_nets $fixed_nets
}
set touched [lsort -unique $touched]
global_connect

set handle [open $out/reports/metal_eco.txt w]
puts $handle "spares used: [llength $used]"
puts $handle "nets routed again: [llength $touched]"
foreach line $changes {
  puts $handle $line
}
foreach line [regexp -all -inline -line {^.*(?:Number of violations|Total wire length|Total number of vias).*$} $route_log] {
  puts $handle $line
}
puts $handle "spares: [join [lsort -dictionary $used] { }]"
puts $handle "nets: [join $touched { }]"
close $handle
set handle [open $out/reports/metal_eco.spares.txt w]
foreach name [lsort -dictionary $used] {
  puts $handle [expr {$name in $relief_spares ? "$name antenna" : $name}]
}
close $handle
save_routed_stage metal_eco
report_corner_slack metal_eco metal_eco
