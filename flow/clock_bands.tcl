# The macros block Metal1 to Metal4, and Metal2 and Metal4 are the vertical layers, so a clock net passes a
# macro row straight only through a channel between the row's macros. Elsewhere the router takes it round the
# row's end. Rows, channels and the logic bands between the rows are read from the placed macros.

proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# macro rows, south first, with the names of their macros, the spans they block and their channels
set band_gap_min [ord::microns_to_dbu 50]
set channel_min [ord::microns_to_dbu 20]
proc band_plan {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
      set box [$inst getBBox]
      regsub {^u_core\.u_([a-z]+)_mem(_[0-9]+)?\..*$} [$inst getName] {\1\2} name
      lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $macros]} {
    utl::error FLW 50 "no placed macro to take the macro rows from"
  }

  # macros whose heights overlap, or that stand closer than a band, form one row
  set rows {}
  foreach macro [lsort -integer -index 2 $macros] {
    lassign $macro name x0 y0 x1 y1
    if {[llength $rows] && $y0 < [dict get [lindex $rows end] y1] + $::band_gap_min} {
      set row [lindex $rows end]
      dict set row y1 [expr {max([dict get $row y1], $y1)}]
      dict lappend row names $name
      dict lappend row blocked [list $x0 $x1]
      lset rows end $row
    } else {
      lappend rows [dict create y0 $y0 y1 $y1 names [list $name] blocked [list [list $x0 $x1]]]
    }
  }

  # the keep-out closes the end of the row beside it
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set row [lindex $rows $index]
      if {[$box yMax] > [dict get $row y0] && [$box yMin] < [dict get $row y1]} {
        dict lappend row blocked [list [$box xMin] [$box xMax]]
        lset rows $index $row
      }
    }
  }

  set bands {}
  set low [$core yMin]
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row [lindex $rows $index]
    set blocked [merge_spans [dict get $row blocked]]
    set channels {}
    set left [$core xMin]
    foreach span $blocked {
      if {[lindex $span 0] - $left >= $::channel_min} {
        lappend channels [list $left [lindex $span 0]]
      }
      set left [expr {max($left, [lindex $span 1])}]
    }
    if {[$core xMax] - $left >= $::channel_min} {
      lappend channels [list $left [$core xMax]]
    }
    dict set row blocked $blocked
    dict set row channels $channels
    lset rows $index $row
    if {[dict get $row y0] - $low >= $::band_gap_min} {
      lappend bands [list $low [dict get $row y0]]
    }
    set low [dict get $row y1]
  }
  if {[$core yMax] - $low >= $::band_gap_min} {
    lappend bands [list $low [$core yMax]]
  }
  set ::macro_rows $rows
  set ::logic_bands $bands
  foreach row $rows {
    puts [format "macro row %s: %.1f to %.1f um, channels %s" [join [dict get $row names] ,] \
      [ord::dbu_to_microns [dict get $row y0]] [ord::dbu_to_microns [dict get $row y1]] \
      [join [lmap channel [dict get $row channels] {format "%.1f-%.1f" {*}[lmap value $channel {ord::dbu_to_microns $value}]}] " "]]
  }
}
band_plan

# the band that holds a height, else the nearest band
proc band_of {y} {
  set best ""
  set index 0
  foreach band $::logic_bands {
    lassign $band low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc net_points {net} {
  set points [lmap iterm [$net getITerms] {pin_xy $iterm}]
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  return $points
}

# Rows that a net crosses with no channel within its width. A pin counts south or north of a row by its
# height, and a pin on one of the row's macros by the edge that it faces. A pin in a channel or beside the core
# counts on neither side.
proc rows_crossed {points} {
  set xs [lmap point $points {lindex $point 0}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set crossed {}
  foreach row $::macro_rows {
    set y0 [dict get $row y0]
    set y1 [dict get $row y1]
    set south 0
    set north 0
    foreach point $points {
      lassign $point x y
      if {$y < $y0} {
        set south 1
      } elseif {$y > $y1} {
        set north 1
      } else {
        foreach span [dict get $row blocked] {
          if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            if {2 * $y < $y0 + $y1} {
              set south 1
            } else {
              set north 1
            }
            break
          }
        }
      }
    }
    if {!($south && $north)} continue
    set straight 0
    foreach channel [dict get $row channels] {
      if {$x_low < [lindex $channel 1] && $x_high > [lindex $channel 0]} {
        set straight 1
      }
    }
    if {!$straight} {
      lappend crossed [join [dict get $row names] ,]
    }
  }
  return $crossed
}

# The stretch of a row's macros that lies below x, counted from the west, or "channel" in a channel.
proc stretch_of {row x} {
  set count 0
  foreach channel [dict get $row channels] {
    if {$x >= [lindex $channel 0] && $x <= [lindex $channel 1]} {
      return channel
    }
    if {$x > [lindex $channel 1]} {
      incr count
    }
  }
  return $count
}

# Whether a tree over these pins, each given as x and band, could join pins from both sides of a row over
# the same stretch of its macros. Pins in a channel join any side straight.
proc needs_split {pins} {
  set bands [lmap pin $pins {lindex $pin 1}]
  set low [tcl::mathfunc::min {*}$bands]
  set high [tcl::mathfunc::max {*}$bands]
  for {set index [expr {$low + 1}]} {$index <= $high} {incr index} {
    set row [lindex $::macro_rows $index]
    set south {}
    set north {}
    foreach pin $pins {
      lassign $pin x band
      set stretch [stretch_of $row $x]
      if {$stretch eq "channel"} continue
      if {$band < $index} {
        dict set south $stretch 1
      } else {
        dict set north $stretch 1
      }
    }
    foreach stretch [dict keys $south] {
      if {[dict exists $north $stretch]} {
        return 1
      }
    }
  }
  return 0
}

# The mouth of the channel that leads from one band into another, nearest to x: the channels of the rows
# between are overlapped, and the point lies just inside the band given as the side.
set gateway_margin [ord::microns_to_dbu 40]
proc gateway {from to x side} {
  set core [[ord::get_db_block] getCoreArea]
  set low [$core xMin]
  set high [$core xMax]
  foreach row [lrange $::macro_rows [expr {min($from, $to) + 1}] [expr {max($from, $to)}]] {
    set best ""
    foreach channel [dict get $row channels] {
      set channel_low [expr {max([lindex $channel 0], $low)}]
      set channel_high [expr {min([lindex $channel 1], $high)}]
      if {$channel_high - $channel_low < 2 * $::gateway_margin} continue
      set distance [expr {$x < $channel_low ? $channel_low - $x : ($x > $channel_high ? $x - $channel_high : 0)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $channel_low $channel_high]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 54 "no channel leads from band $from to band $to"
    }
    lassign $best low high
  }
  set x [expr {min(max($x, $low + $::gateway_margin), $high - $::gateway_margin)}]
  lassign [lindex $::logic_bands $side] band_low band_high
  set y [expr {($to > $from) == ($side == $to) ? $band_low + $::gateway_margin : $band_high - $::gateway_margin}]
  return [list $x $y]
}

# Each fine-grain gate goes where the tree builder would take it, to the middle of the sinks of the band that
# holds most of them, so that the tree above sees the gate in the band where it ends. Gates with a single
# sink stay, as the builder leaves them.
proc gates_to_sinks {names} {
  set block [ord::get_db_block]
  set moved {}
  foreach name $names {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL" || ![string match *gcp* [[[$driver getInst] getMaster] getName]]} continue
    set groups {}
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_xy $iterm] x y
        dict lappend groups [band_of $y] [list $x $y]
      }
    }
    set best ""
    dict for {band points} $groups {
      if {$best eq "" || [llength $points] > [llength [dict get $groups $best]]} {
        set best $band
      }
    }
    set points [dict get $groups $best]
    if {[tcl::mathop::+ {*}[lmap {band list} $groups {llength $list}]] < 2} continue
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lassign [lindex $::logic_bands $best] low high
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set y [expr {min(max($y, $low + $::gateway_margin), $high - $::gateway_margin)}]
    set inst [$driver getInst]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    lappend moved $inst
  }
  puts "band split: [llength $moved] clock gates moved to their sinks"
  return $moved
}

# Sinks split by band ahead of the tree builder. A branch root drives one buffer for each band that holds its
# sinks, the buffer of its own band beside it and that of another band at the mouth of the channel that leads
# there, so that each band gets a tree of its own and only these feeds cross a macro row. A gate, or any other
# clock net, whose sinks lie on both sides of a row over the same macros drives one buffer beside it, which
# keeps the sinks of its own band and feeds each other band through a buffer at the channel's mouth on its own
# side. A gate is a single-strength cell, so the wire through the channel hangs on buffers, which the tree stage
# sizes by their load with the other tree buffers. Returns the nets for the tree builder.
set band_buffer sg13g2_buf_2
proc split_by_band {names roots} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set held [gates_to_sinks $names]
  set kept {}
  set band_nets {}
  set split 0
  foreach name $names {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend kept $name
      continue
    }
    lassign [pin_xy $driver] x y
    set home [band_of $y]
    set points [list [list $x $y]]
    set pins [list [list $x $home]]
    set groups {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_xy $iterm] load_x load_y
      set band [band_of $load_y]
      lappend points [list $load_x $load_y]
      lappend pins [list $load_x $band]
      dict lappend groups $band $iterm
    }
    set root [expr {[$driver getInst] in $roots}]
    set inside 1
    foreach point $points {
      lassign $point point_x point_y
      if {$point_x < [$core xMin] || $point_x > [$core xMax] || $point_y < [$core yMin] || $point_y > [$core yMax]} {
        set inside 0
      }
    }

    # pads and the event pad buffer stay as they are
    if {!$inside || !($root || [needs_split $pins])} {
      lappend kept $name
      continue
    }
    incr split
    if {!$root} {
      set load_pins {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend load_pins [get_pins [$iterm getName]]
        }
      }
      insert_buffer -net [get_nets [$net getName]] -load_pins $load_pins -buffer_cell $::band_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_band -net_name clock_band
      set net [[sta::sta_to_db_pin [lindex $load_pins 0]] getNet]
      $net setSigType CLOCK
      lappend held [[$net getFirstOutput] getInst]
      lappend kept [$net getName]
    }
    dict for {band iterms} $groups {
      if {$band == $home && !$root} continue
      set location [expr {$band == $home ? [list $x $y] : [gateway $home $band $x [expr {$root ? $band : $home}]]}]
      set load_pins [lmap iterm $iterms {get_pins [$iterm getName]}]
      insert_buffer {*}[expr {[llength $load_pins] > 1 ? [list -net [get_nets [$net getName]]] : {}}] -load_pins $load_pins \
        -buffer_cell $::band_buffer -location [lmap value $location {ord::dbu_to_microns $value}] \
        -buffer_name clkbuf_band -net_name clock_band
      set band_net [[lindex $iterms 0] getNet]
      $band_net setSigType CLOCK
      lappend band_nets [$band_net getName]
      lappend held [[$band_net getFirstOutput] getInst]
      puts [format "band split: %s, band %d, %d sinks behind %s at (%.1f, %.1f)" $name [expr {$band + 1}] \
        [llength $iterms] [[[$band_net getFirstOutput] getInst] getName] {*}[lmap value $location {ord::dbu_to_microns $value}]]
    }
  }
  puts "band split: $split clock nets split into [llength $band_nets] band nets"

  # The tree builder moves the driver of every tree that it builds to the tree's root, which would take a band
  # buffer off its channel and a gate out of the band of the tree above it. The moved gates and the new
  # buffers are legalized and held until the builder has run.
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
  set ::band_buffers $held
  trace add execution clock_tree_synthesis leave release_band_buffers
  return [concat $kept $band_nets]
}

proc release_band_buffers {args} {
  foreach buffer $::band_buffers {
    $buffer setPlacementStatus PLACED
  }
  trace remove execution clock_tree_synthesis leave release_band_buffers
}

# planar length of each net's global route, from the router's segments; vias and pin stubs are left out
proc routed_lengths {nets} {
  set lengths {}
  foreach net $nets {
    dict set lengths [$net getName] ""
  }
  set file $::out/cts.detours.segments
  grt::write_segments $file
  set handle [open $file]
  set name ""
  while {[gets $handle line] >= 0} {
    if {$line eq "("} continue
    if {$line eq ")"} {
      set name ""
    } elseif {$name eq ""} {
      set name $line
      if {[dict exists $lengths $name]} {
        dict set lengths $name 0
      }
    } elseif {[dict exists $lengths $name]} {
      if {[scan $line "%d %d %s %d %d %s%s" x0 y0 layer0 x1 y1 layer1 rest] != 6} {
        close $handle
        utl::error FLW 55 "unparsed line in $file under $name: $line"
      }
      if {$layer0 eq $layer1} {
        dict incr lengths $name [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
    }
  }
  close $handle
  file delete $file
  return $lengths
}

# Every clock net routed over the detour limit times its half-perimeter at the global route, and every clock
# net across a macro row, into the stage's detour report and the log. A net across a macro row stops the
# stage. The router counts whole gcells of 7.2 um, so a net must also run 30 um over its half-perimeter to
# count as a detour.
set detour_limit 1.5
set detour_least [ord::microns_to_dbu 30]
set detour_reports 0
proc clock_detours {label} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set driver [$net getFirstOutput]
    if {[$net getSigType] eq "CLOCK" || ($driver ne "NULL" && [sta::is_clock [get_pins [$driver getName]]])} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    utl::error FLW 51 "$label: no clock net"
  }
  set lengths [routed_lengths $nets]

  set lines {}
  set detours 0
  set crossings 0
  foreach net $nets {
    set points [net_points $net]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
      [tcl::mathfunc::min {*}$ys]}]
    if {[dict get $lengths [$net getName]] eq ""} {
      utl::error FLW 52 "$label: clock net [$net getName] has no global route"
    }
    set length [dict get $lengths [$net getName]]
    set ratio [expr {double($length) / max($hpwl, 1)}]
    set rows [rows_crossed $points]
    set detour [expr {$ratio > $::detour_limit && $length - $hpwl > $::detour_least}]
    incr detours $detour
    incr crossings [expr {[llength $rows] > 0}]
    if {$detour || [llength $rows]} {
      set driver [$net getFirstOutput]
      lappend lines [list [$net getName] [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}] \
        [llength $points] [ord::dbu_to_microns $hpwl] [ord::dbu_to_microns $length] $ratio \
        [expr {[llength $rows] ? [join $rows " "] : "-"}]]
    }
  }

  set handle [open $::out/reports/cts.detours.txt [expr {$::detour_reports ? "a" : "w"}]]
  incr ::detour_reports
  set header [format "%s: %d clock nets, %d routed over %.1f times their half-perimeter, %d across a macro row" \
    $label [llength $nets] $detours $::detour_limit $crossings]
  puts $header
  puts $handle $header
  set text [format "  %-44s %-16s %5s %9s %9s %6s  %s" net driver pins "hpwl um" "route um" ratio "macro row crossed"]
  puts $text
  puts $handle $text
  foreach line [lsort -real -decreasing -index 5 $lines] {
    set text [format "  %-44s %-16s %5d %9.1f %9.1f %6.2f  %s" {*}$line]
    puts $text
    puts $handle $text
  }
  close $handle
  if {$crossings} {
    utl::error FLW 53 "$label: $crossings clock nets cross a macro row"
  }
}

# the same report once more on the stage's last global route, as the stage saves its database
proc detours_at_save {args} {
  trace remove execution save_stage enter detours_at_save
  clock_detours "end of stage"
}
trace add execution save_stage enter detours_at_save
