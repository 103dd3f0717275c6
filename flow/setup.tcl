source flow/kit.tcl
source flow/settings.tcl
set out $::env(FLOW_OUT)
file mkdir $out/reports
set_thread_count $::env(FLOW_THREADS)

# views
read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef [kit_view $master lef]
}

# The macros' Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, a unit slip for the 0.064 pF that its
# tables reach, and the resizer stops on it. The flow reads a copy with the limit restated, as the SDC does.
file mkdir $out/views
proc restated_view {lib} {
  if {![string match RM_IHPSG13_* [file tail $lib]]} {
    return $lib
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set copy $::out/views/[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : 0.064}} $text]
  close $handle
  return $copy
}

# FLOW_CORNER loads one corner alone, for the judging sessions of a routed stage
if {[info exists ::env(FLOW_CORNER)]} {
  set corners $::env(FLOW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner [restated_view $lib]
  }
}

# reads the mode's SDC files and keeps every warning that a name matched nothing
set constraint_warnings {}
proc read_constraints {} {
  foreach file $::env(FLOW_SDC) {
    utl::teeStringBegin
    read_sdc $file
    set text [utl::teeStringEnd]
    foreach line [split $text "\n"] {
      if {[regexp {not found|no valid|ignored|unknown|not allowed on|not supported} $line]} {
        lappend ::constraint_warnings "$file: $line"
      }
    }
  }
}

proc load_stage {name} {
  read_db $::out/$name.odb
  read_constraints
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Estimates from the routing stages on take the fitted RC of settings.tcl, capacitance at each corner's factor: the layers
# for the global route, and Metal3's figures for a placement estimate of a net that a repair makes. The
# stages up to the clock tree keep the platform's figures.
proc set_routing_rc {} {
  foreach corner $::corners {
    set scale $::rc_scale($corner)
    foreach {layer resistance capacitance} $::layer_rc {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    set index [lsearch -exact $::layer_rc Metal3]
    lassign [lrange $::layer_rc $index+1 $index+2] resistance capacitance
    set_wire_rc -signal -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}

# Clock nets take their own factors on a routed estimate, by level: trunk nets carry the clock_trunk rule,
# leaf nets drive register or macro clock pins, and upper nets are the rest of the clock network. The
# estimate's SPEF files are rewritten in place, since the layer figures of the global-route estimate bind
# every net alike and know no rule. Nets at the chip's ports have no routed wire and are left out.
proc clock_net_levels {} {
  set leaf_nets {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match *gcp* [[[$pin instance] cell] name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set leaf_nets [get_full_name $net] 1
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK A_BIST_CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set leaf_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set levels {}
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {![sta::is_clock $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_ports -quiet -of_objects $net] ne ""} continue
    set name [get_full_name $net]
    if {[[sta::sta_to_db_net $net] getNonDefaultRule] ne "NULL"} {
      set level trunk
    } elseif {[dict exists $leaf_nets $name]} {
      set level leaf
    } else {
      set level upper
    }
    dict set levels [string map {\\ ""} $name] $level
  }
  return $levels
}

proc scale_clock_spef {file levels} {
  set handle [open $file]
  set text [read $handle]
  close $handle

  # name map
  set map_start [string first "\n*NAME_MAP" $text]
  set map_end [string first "\n*D_NET" $text]
  if {$map_end < 0} {
    error "$file: no *D_NET"
  }
  set references {}
  if {$map_start >= 0} {
    foreach {line index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)\s*$} [string range $text $map_start $map_end]] {
      set name [string map {\\ ""} $name]
      if {[dict exists $levels $name]} {
        dict set references *$index [dict get $levels $name]
      }
    }
  }

  set pieces [list [string range $text 0 $map_end]]
  set position [expr {$map_end + 1}]
  set scaled 0
  while {$position < [string length $text]} {
    set next [string first "\n*D_NET" $text $position]
    set block_end [expr {$next < 0 ? [string length $text] - 1 : $next}]
    set block [string range $text $position $block_end]
    set position [expr {$block_end + 1}]
    if {![regexp {^\*D_NET\s+(\S+)} $block -> reference]} {
      lappend pieces $block
      continue
    }
    if {![dict exists $references $reference]} {
      set name [string map {\\ ""} $reference]
      if {![dict exists $levels $name]} {
        lappend pieces $block
        continue
      }
      set reference $name
      dict set references $reference [dict get $levels $name]
    }
    lassign $::clock_rc_scale([dict get $references $reference]) resistance_scale capacitance_scale
    set section ""
    set lines {}
    foreach line [split $block "\n"] {
      if {[regexp {^\*(D_NET|CAP|RES|CONN|END)} $line -> section]} {
        if {$section eq "D_NET" && [regexp {^(\S+\s+\S+\s+)(\S+)(.*)$} $line -> head value tail]} {
          set line $head[format %.6g [expr {$value * $capacitance_scale}]]$tail
        }
      } elseif {$section eq "CAP" && [regexp {^(\d+\s.*\s)(\S+)\s*$} $line -> head value]} {
        set line $head[format %.6g [expr {$value * $capacitance_scale}]]
      } elseif {$section eq "RES" && [regexp {^(\d+\s+\S+\s+\S+\s+)(\S+)\s*$} $line -> head value]} {
        set line $head[format %.6g [expr {$value * $resistance_scale}]]
      }
      lappend lines $line
    }
    lappend pieces [join $lines "\n"]
    incr scaled
  }

  set handle [open $file w]
  puts -nonewline $handle [join $pieces ""]
  close $handle
  return $scaled
}

# The routed estimate written as NAME_CORNER.spef, clock nets scaled, and read back over a placement estimate,
# so that a net that a later repair makes or changes has an estimate too. A buffer inserted on the live routed
# estimate stops with EST-0104.
proc read_routed_estimate {name} {
  estimate_parasitics -global_routing -spef_file $::out/$name.spef
  set levels [clock_net_levels]
  foreach corner $::corners {
    set scaled [scale_clock_spef $::out/${name}_$corner.spef $levels]
    if {$scaled != [dict size $levels]} {
      error "$name: $scaled of [dict size $levels] clock nets found in the estimate at $corner"
    }
  }
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $::out/${name}_$corner.spef
  }
}

proc save_stage {name} {
  write_db $::out/$name.odb.partial
  file rename -force $::out/$name.odb.partial $::out/$name.odb
}

proc report_slack {stage} {
  set handle [open $::out/reports/$stage.timing.txt w]
  foreach {corner side} {slow max fast min slow min} {
    if {$corner ni $::corners} {
      continue
    }
    set worst [sta::worst_slack -$side -corner $corner]
    set total [sta::total_negative_slack -$side -corner $corner]
    set line [format "%-5s %-5s worst %8.3f ns  total %10.3f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      $worst $total]
    # With both corners in one session a divided clock takes the slow latency up to its divider at the fast
    # corner too, so such figures are marked as an estimate.
    if {[llength $::corners] > 1} {
      append line "  (estimate: both corners in one session)"
    }
    puts $line
    puts $handle $line
  }
  close $handle
  set setup_corner [expr {"slow" in $::corners ? "slow" : "fast"}]
  set hold_corner [expr {"fast" in $::corners ? "fast" : "slow"}]
  report_checks -path_delay max -corner $setup_corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::out/reports/$stage.setup.rpt
  report_checks -path_delay min -corner $hold_corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 3 > $::out/reports/$stage.hold.rpt
}

# supply pins of cells, macros and pads; VDDARRAY! is the macros' array supply, on VDD here
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VDD -pin_pattern {^vdd$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  add_global_connection -net VSS -pin_pattern {^vss$}
  add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
  global_connect
}

# Splits the loads of a net that drives more than the kit's fanout limit of 8 into groups by position, each
# behind a buffer of its own, so that every load gets the same one buffer more. repair_design leaves such nets
# where every load is a macro pin, and the tree builder roots some clock trees on 16 loads.
set split_count 0
proc split_fanout {net buffer_cell} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $pin]
  }
  set count [llength $loads]
  if {$count <= 8} {
    return 0
  }
  set groups [expr {($count + 7) / 8}]
  set size [expr {($count + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  for {set start 0} {$start < $count} {incr start $size} {
    set group [lrange $loads $start [expr {$start + $size - 1}]]
    set x 0
    set y 0
    set pins {}
    foreach load $group {
      set x [expr {$x + [lindex $load 0]}]
      set y [expr {$y + [lindex $load 1]}]
      lappend pins [lindex $load 2]
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $group]}]] [ord::dbu_to_microns [expr {$y / [llength $group]}]]]
    insert_buffer -load_pins $pins -buffer_cell $buffer_cell -location $location \
      -buffer_name fanout_split_$::split_count -net_name fanout_split_${::split_count}_net
    incr ::split_count
  }
  if {$groups > 8} {
    split_fanout $net $buffer_cell
  }
  return $groups
}

# Parasitics of the routed wires, written as SPEF and read back for each corner. Without a process corner
# the extractor annotates no corner of the timer, which then sees no wire at all. Each corner takes its
# capacitance factor through the file's units, as sign-off's SPEF does; resistance stays as extracted.
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  write_spef $::out/$name.spef
  foreach corner $::corners {
    set handle [open $::out/$name.spef]
    set text [read $handle]
    close $handle
    regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::rc_scale($corner) PF" text
    set handle [open $::out/$name.$corner.spef w]
    puts -nonewline $handle $text
    close $handle
    read_spef -corner $corner $::out/$name.$corner.spef
  }
}

# A register on one of the tree's upper nets sees the slew of a trunk wire, over the 150 ps that clock pins
# may have at the typical corner. The bound here is 0.2 ns at the slow corner, which is about 0.13 ns at the
# typical one. Where such a net is driven by a tree buffer smaller than sg13g2_buf_16, that buffer is sized
# up a step (sg13g2_buf_1 and sg13g2_buf_2 to sg13g2_buf_4, sg13g2_buf_4 to sg13g2_buf_8, sg13g2_buf_8 to
# sg13g2_buf_16), which makes its registers earlier and not later. The registers on every other such net get
# a buffer of their own beside them; a buffer added there made the latest registers of the fourth full pass
# later. With a RADIUS (um), the registers of one net are grouped so that each buffer serves only those within
# that distance of the group's first register. A BOUND other than 0.2 ns at slow may be given. With SIZE_UP 0
# no driver is sized up, and every register on a net with a slow one is buffered, not only the slow ones.
# Returns the drivers to size up as cell and master pairs, the groups of clock pins to buffer, and the number
# of clock pins.
proc slow_clock_pin_choices {{radius ""} {bound 0.2} {size_up 1}} {
  set slow_pins {}
  set net_pins {}
  foreach pin [all_registers -clock_pins] {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend net_pins $net $pin
    if {[get_property $pin slew_max] > $bound} {
      dict lappend slow_pins $net $pin
    }
  }
  set pin_count [llength [concat {*}[dict values $slow_pins]]]
  if {!$size_up} {
    dict for {net pins} $slow_pins {
      dict set slow_pins $net [dict get $net_pins $net]
    }
  }
  set larger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set upsize {}
  dict for {net pins} $slow_pins {
    set driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$size_up && [dict exists $larger $master] && ![string match clock_trunk* [$inst getName]]} {
      lappend upsize [get_cells -of_objects [get_pins [[$inst findITerm A] getName]]] [dict get $larger $master]
      dict unset slow_pins $net
    }
  }
  set groups {}
  dict for {net pins} $slow_pins {
    if {$radius eq ""} {
      lappend groups $pins
      continue
    }
    set left $pins
    while {[llength $left]} {
      lassign [[sta::sta_to_db_pin [lindex $left 0]] getAvgXY] found first_x first_y
      set group {}
      set rest {}
      foreach pin $left {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        if {abs($pin_x - $first_x) + abs($pin_y - $first_y) <= [ord::microns_to_dbu $radius]} {
          lappend group $pin
        } else {
          lappend rest $pin
        }
      }
      lappend groups $group
      set left $rest
    }
  }
  return [list $upsize $groups $pin_count]
}

# one sg13g2_buf_8 beside each group of clock pins, named PREFIX_N
proc insert_clock_pin_buffers {prefix groups} {
  set count 0
  foreach pins $groups {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] \
      [ord::dbu_to_microns [expr {$y / [llength $pins]}]]]
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location $location \
      -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net
    incr count
  }
  return $count
}

# Every size of a round goes in before its first buffer. A resized cell's nets lose their parasitics, and the
# resizer stops with EST-0104 at the next insert_buffer, repair or estimate unless they are estimated again
# before any buffer is in. The SPEF, where a round has one, is then read again, since no net has changed.
proc resize_cells {pairs {spef ""}} {
  foreach {cell master} $pairs {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  }
  if {[llength $pairs]} {
    estimate_parasitics -placement
    if {$spef ne ""} {
      foreach corner $::corners {
        read_spef -corner $corner $spef.$corner.spef
      }
    }
  }
}

# Slew, capacitance and fanout violators on the parasitics in place (the extracted wires in an ECO), as
# report_check_types lists them, repaired by net, each choice made on the parasitics in place: a driver with
# a larger size in the kit is sized up by the factor that it misses by, with a fifth more; a driver without
# one, or a macro, gets a buffer beside it that takes every load; a net over the fanout limit, antenna diodes
# aside, is split by position; a macro input over 0.476 ns gets a buffer beside the pin. With CRITICAL_SLEW,
# an output on a setup path under 0.2 ns of slack whose slew exceeds it is taken as a slew violator of that
# limit. Nets that a port drives or loads are left alone. Returns the drivers to size up as cell and master
# pairs, and the rest of the choices for insert_electrical_buffers.
proc electrical_choices {{critical_slew ""}} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4
  set text [sta::redirect_string_end]
  set factors [dict create]
  set fanout_nets {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> name limit value]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_ports -quiet -of_objects $net] ne ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$section eq "fanout"} {
      # antenna diodes are not counted against the limit
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength [get_cells -quiet -of_objects $loads -filter "ref_name != sg13g2_antennanp"]] > 8} {
        lappend fanout_nets $net
      }
      continue
    }
    set factor [expr {$value / $limit}]
    set key [get_full_name $net]
    if {![dict exists $factors $key] || [lindex [dict get $factors $key] 1] < $factor} {
      dict set factors $key [list $net $factor]
    }
  }
  if {$critical_slew ne ""} {
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.2] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $critical_slew} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set pin_db [sta::sta_to_db_pin $pin]
        if {$net eq "" || $pin_db eq "NULL" || [get_ports -quiet -of_objects $net] ne ""} {
          continue
        }
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] in {POWER GROUND CLOCK} || [[[$pin_db getInst] getMaster] isBlock]} {
          continue
        }
        set factor [expr {[get_property $pin slew_max] / $critical_slew}]
        set key [get_full_name $net]
        if {![dict exists $factors $key] || [lindex [dict get $factors $key] 1] < $factor} {
          dict set factors $key [list $net $factor]
        }
      }
    }
  }

  # Every choice is made before the first change, since a changed net loses its extracted parasitics.
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "A_CLK" && [get_property $pin slew_max] > 0.476} {
        lappend macro_pins $pin
      }
    }
  }
  set cells [dict create]
  foreach cell [get_lib_cells -quiet */sg13g2_*] {
    set name [get_name $cell]
    if {[regexp {^(sg13g2_\w+)_(\d+)$} $name -> base size] && $name ni $::dont_use_cells} {
      dict lappend cells $base $size
    }
  }
  set resizes {}
  set buffers {}
  dict for {key entry} $factors {
    lassign $entry net factor
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set choice ""
    if {[regexp {^(sg13g2_\w+)_(\d+)$} $master -> base size] && [dict exists $cells $base]} {
      foreach larger [lsort -integer [dict get $cells $base]] {
        if {$larger >= $size * $factor * 1.2} {
          set choice ${base}_$larger
          break
        }
      }
    }
    if {$choice ne ""} {
      lappend resizes [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]] $choice
      continue
    }
    lassign [$driver getAvgXY] found x y
    lappend buffers [list $net [expr {$factor > 1.5 ? "sg13g2_buf_8" : "sg13g2_buf_4"}] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return [list $resizes [list $buffers [lsort -unique $fanout_nets] $macro_pins]]
}

# the buffers that electrical_choices chose, named PREFIX_electrical_N and PREFIX_macro_input_N; returns the
# number of nets buffered at the driver, of macro inputs buffered and of nets split by fanout
proc insert_electrical_buffers {prefix choices} {
  lassign $choices buffers fanout_nets macro_pins
  set buffered 0
  foreach entry $buffers {
    lassign $entry net cell x y
    insert_buffer -load_pins [get_pins -of_objects $net -filter "direction == input"] -buffer_cell $cell \
      -location [list $x $y] -buffer_name ${prefix}_electrical_$buffered -net_name ${prefix}_electrical_${buffered}_net
    incr buffered
  }
  set split 0
  foreach net $fanout_nets {
    if {[split_fanout $net sg13g2_buf_4]} {
      incr split
    }
  }
  set macro_buffered 0
  foreach pin $macro_pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_4 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_macro_input_$macro_buffered -net_name ${prefix}_macro_input_${macro_buffered}_net
    incr macro_buffered
  }
  return [list $buffered $macro_buffered $split]
}

# Late arrival of clk_core's rising edge at each register clock pin at the slow corner, in ns, leaving out clock
# gates and registers that drive a clock, as in the clock skew report. The macro clock pins count as registers
# there too.
proc register_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set cell [$pin instance]
    if {[string match *gcp* [[$cell cell] name]]} continue
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output] || [llength [get_cells -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "full_name =~ *clock_mux*"]]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} continue
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ slow \S+ clk_core \^ \(clock prop\)} [$path tag]]} continue
      set time [expr {([$path arrival] - [[sta::find_clock clk_core] time rise]) * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
    if {$latest ne ""} {
      dict set arrivals [get_full_name $pin] $latest
    }
  }
  if {![dict size $arrivals]} {
    utl::error FLW 30 "no clk_core register clock pin has an arrival at the slow corner"
  }
  return $arrivals
}

# the earliest, mean and latest of those arrivals, and their spread over the middle 98%, as the clock skew
# report counts it
proc register_spread {{arrivals ""}} {
  if {$arrivals eq ""} {
    set arrivals [register_arrivals]
  }
  set times [lsort -real [dict values $arrivals]]
  set count [llength $times]
  set central [expr {[lindex $times [expr {int(0.99 * ($count - 1))}]] - [lindex $times [expr {int(0.01 * ($count - 1))}]]}]
  return [list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / $count}] [lindex $times end] $central]
}

proc spread_text {spread} {
  lassign $spread earliest mean latest central
  return [format "clk_core registers at slow %.3f to %.3f ns, mean %.3f ns, spread %.3f ns (%.3f ns over 98%%)" \
    $earliest $latest $mean [expr {$latest - $earliest}] $central]
}

# Slack of a routed stage one corner a session, as sign-off reads it, for each of MODES (func, shift), printed
# and written as the stage's summary NAME.timing.txt in place of the figures from the session with both
# corners. Hold at the fast corner needs a session of its own, because with both corners loaded a divided clock
# takes the slow latency up to its divider at the fast corner too. Each session reads the SPEF that
# extract_routed wrote under SPEF (NAME by default) and writes NAME.CORNER.timing.txt, or
# NAME.shift.CORNER.timing.txt in shift mode.
proc report_corner_slack {stage name {modes func} {spef ""}} {
  if {$spef eq ""} {
    set spef $name
  }
  set summary ""
  foreach mode $modes {
    set sdc [expr {$mode eq "shift" ? $::env(FLOW_SDC_SHIFT) : $::env(FLOW_SDC)}]
    set report [expr {$mode eq "shift" ? "$name.shift" : $name}]
    foreach corner $::corners {
      exec env FLOW_CORNER=$corner FLOW_SDC=$sdc EXTRACT_STAGE=$stage EXTRACT_NAME=$report EXTRACT_SPEF=$spef \
        openroad -no_init -exit flow/extract.tcl > $::out/logs/$report.$corner.log 2>@ stderr
      set handle [open $::out/reports/$report.$corner.timing.txt]
      foreach line [split [string trimright [read $handle] "\n"] "\n"] {
        append summary [expr {$mode eq "shift" ? "shift " : ""}] "$line  (one corner a session)\n"
      }
      close $handle
    }
  }
  puts -nonewline $summary
  set handle [open $::out/reports/$name.timing.txt w]
  puts -nonewline $handle $summary
  close $handle
}

# Nets fixed against the resizer (the hold delay cells' nets) are released for antenna diodes and fixed again
# after routing.
proc release_fixed_nets {} {
  set fixed_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend fixed_nets $net
    }
  }
  return $fixed_nets
}

proc fix_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

# Detailed routing, then up to five rounds of antenna repair, each routed again. Writes the router's marker
# report and STAGE.txt (the header line, the marker counts, wire lengths and vias) in the reports, and returns
# the number of antenna rounds.
proc route_with_antenna_repair {stage header} {
  utl::teeStringBegin
  detailed_route -output_drc $::out/reports/$stage.drc.rpt -verbose 1
  for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    global_connect
    detailed_route -output_drc $::out/reports/$stage.drc.rpt -verbose 1
  }
  set route_log [utl::teeStringEnd]
  set handle [open $::out/reports/$stage.txt w]
  puts $handle [string map [list ROUNDS $round] $header]
  foreach line [regexp -all -inline -line {^.*(?:Number of violations|Total wire length|Total number of vias).*$} $route_log] {
    puts $handle $line
  }
  close $handle
  return $round
}

# The end of a routed stage: the antenna report, the database, then timing and electrical reports on the
# extracted wires. The extractor drops the router's patches, so the database is written first.
proc save_routed_stage {stage} {
  check_antennas -report_file $::out/reports/$stage.antenna.rpt
  save_stage $stage
  extract_routed $stage
  report_slack $stage
  report_check_types -max_fanout -max_slew -max_capacitance -violators > $::out/reports/$stage.electrical.rpt
}
