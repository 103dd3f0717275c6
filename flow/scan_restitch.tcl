source flow/scan_chains.tcl

# the one SCD or scan-out mux A1 below NET, through buffers and delay cells, with the net that feeds it
proc scan_load {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match sg13g2_sdf* $master] && $pin eq "SCD") ||
          ([string match scan_out_mux_* [$inst getName]] && $pin eq "A1")} {
        lappend found [list $iterm $net]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan restitch: [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# chains from their scan input pads, south to north, each flop with the net that feeds its successor
proc read_chains {} {
  set chains {}
  foreach bit {0 1 2 3 4 5 6 7} {
    set input_pin [core_pin_of_port "adc_data\[$bit\]"]
    lassign [scan_load [$input_pin getNet]] pin input_net
    set flops {}
    set seen {}
    while {![string match scan_out_mux_* [[$pin getInst] getName]]} {
      set flop [$pin getInst]
      if {[dict exists $seen $flop]} {
        error "scan restitch: the chain from adc_data\[$bit\] closes on itself"
      }
      dict set seen $flop 1
      lassign [scan_load [[$flop findITerm Q] getNet]] pin scan_net
      lappend flops [list $flop $scan_net]
    }
    regexp {\d+$} [[$pin getInst] getName] out_bit
    lappend chains [list $bit $input_pin $input_net $out_bit [$pin getInst] $flops]
  }
  return [lsort -real -index 0 [lmap chain $chains {
    list [lindex [position [[lindex $chain 1] getInst]] 1] {*}$chain
  }]]
}

proc leaf_changes {order} {
  set changes 0
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

# A link between two leaves counts as this many um more, so that shortening never adds a leaf change.
set leaf_penalty 10000.0

proc link_cost {first second} {
  lassign $first x1 y1 leaf1
  lassign $second x2 y2 leaf2
  expr {abs($x1 - $x2) + abs($y1 - $y2) + ($leaf1 eq $leaf2 ? 0.0 : $::leaf_penalty)}
}

# 2-opt between fixed ends over points of x, y, leaf and item, segments of up to WINDOW points
proc shorten {start points end window} {
  set points [list $start {*}$points $end]
  set count [expr {[llength $points] - 2}]
  for {set pass 0} {$pass < 50} {incr pass} {
    set gained 0
    for {set i 1} {$i < $count} {incr i} {
      set a [lindex $points $i-1]
      set b [lindex $points $i]
      set ab [link_cost $a $b]
      set last [expr {min($count, $i + $window)}]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set c [lindex $points $j]
        set d [lindex $points $j+1]
        if {[link_cost $a $c] + [link_cost $b $d] < $ab + [link_cost $c $d] - 0.01} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set b [lindex $points $i]
          set ab [link_cost $a $b]
          set gained 1
        }
      }
    }
    if {!$gained} break
  }
  return [lmap point [lrange $points 1 end-1] {lindex $point 3}]
}

# The chains are stitched again in a scope of their own, because the tree stage's variables stay live around
# this file.
proc restitch_scan_chains {} {
  set chains [read_chains]

  # heads and bodies
  set body_lengths {}
  set heads {}
  set leaves {}
  set before {}
  foreach chain $chains {
    set flops [lmap entry [lindex $chain 6] {lindex $entry 0}]
    set head 0
    while {$head < [llength $flops] && [falling_edge [lindex $flops $head]]} {
      incr head
    }
    foreach flop [lrange $flops $head end] {
      if {[falling_edge $flop]} {
        error "scan restitch: falling-edge [$flop getName] behind a rising-edge flop"
      }
      dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    lappend heads [lrange $flops 0 $head-1]
    lappend body_lengths [expr {[llength $flops] - $head}]
    lappend before [list [llength $flops] $head [leaf_changes $flops] \
      [chain_wire [[lindex $chain 2] getInst] $flops [lindex $chain 5]]]
  }

  # Whole leaves go to the chains from south to north by their centres, as the stitch's bands did. Each chain
  # keeps its length and heads, so the stitch report that the scan shift reads still holds. Only a leaf on the
  # boundary between two chains is split.
  set centres {}
  dict for {leaf flops} $leaves {
    set x 0
    set y 0
    foreach flop $flops {
      lassign [position $flop] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    lappend centres [list $leaf [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  }
  set parts {}
  set chain 0
  set room [lindex $body_lengths 0]
  foreach centre [lsort -real -index 2 $centres] {
    lassign $centre leaf
    set flops [lsort -real -index 2 [lmap flop [dict get $leaves $leaf] {list $flop {*}[position $flop]}]]
    while {[llength $flops]} {
      while {$room == 0} {
        incr chain
        set room [lindex $body_lengths $chain]
      }
      set taken [lrange $flops 0 $room-1]
      set flops [lrange $flops $room end]
      dict lappend parts $chain $taken
      incr room -[llength $taken]
    }
  }

  # leaf tour from the last head to the mux
  set column_width 60.0
  set orders {}
  foreach chain $chains head $heads index {0 1 2 3 4 5 6 7} {
    set start [position [expr {[llength $head] ? [lindex $head end] : [[lindex $chain 2] getInst]}]]
    set end [position [lindex $chain 5]]
    set columns {}
    foreach part [dict get $parts $index] {
      set x 0
      set y 0
      foreach entry $part {
        set x [expr {$x + [lindex $entry 1]}]
        set y [expr {$y + [lindex $entry 2]}]
      }
      set centre [list [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]]
      dict lappend columns [expr {int(floor([lindex $centre 0] / $column_width))}] [list {*}$centre $part]
    }
    set tour {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
      set members [lsort -real -index 1 [dict get $columns $column]]
      lappend tour {*}[expr {$upward ? $members : [lreverse $members]}]
      set upward [expr {!$upward}]
    }
    set key 0
    set tour [shorten [list {*}$start ""] [lmap stop $tour {list {*}[lrange $stop 0 1] [incr key] $stop}] \
      [list {*}$end ""] [llength $tour]]

    # flops of each leaf, nearest first
    set order $head
    set here $start
    foreach stop $tour {
      set left [lmap entry [lindex $stop 2] {lrange $entry 0 2}]
      while {[llength $left]} {
        set best 0
        for {set k 1} {$k < [llength $left]} {incr k} {
          if {[link_cost $here [lrange [lindex $left $k] 1 2]] < [link_cost $here [lrange [lindex $left $best] 1 2]]} {
            set best $k
          }
        }
        lassign [lindex $left $best] flop x y
        lappend order $flop
        set here [list $x $y]
        set left [lreplace $left $best $best]
      }
    }

    # flop order shortened within the leaves
    set body [lmap flop [lrange $order [llength $head] end] {list {*}[position $flop] [[$flop findITerm CLK] getNet] $flop}]
    set body [shorten [list {*}$start ""] $body [list {*}$end ""] 40]
    lappend orders [end_off_synchronizer [concat $head $body]]
  }

  # Each flop's scan net, its output or a buffer behind it, now feeds its new successor. Every such net keeps
  # one scan load, so no fanout changes.
  set scan_nets {}
  foreach chain $chains {
    foreach entry [lindex $chain 6] {
      lassign $entry flop scan_net
      dict set scan_nets $flop $scan_net
      [$flop findITerm SCD] disconnect
    }
    [[lindex $chain 5] findITerm A1] disconnect
  }
  foreach chain $chains order $orders {
    set net [lindex $chain 3]
    foreach inst [concat $order [list [lindex $chain 5]]] {
      [$inst findITerm [expr {$inst eq [lindex $chain 5] ? "A1" : "SCD"}]] connect $net
      if {[dict exists $scan_nets $inst]} {
        set net [dict get $scan_nets $inst]
      }
    }
  }

  # A long link loads its flop's output, and every functional path from that flop, with its wire. The chain
  # ends are such links, because the scan-out muxes sit by the event logic and not by the chains. Each link
  # over 200 um therefore gets a buffer beside the flop that drives it.
  set long_link 200.0
  set buffered 0
  foreach chain $chains order $orders {
    set mux [lindex $chain 5]
    foreach previous $order next [concat [lrange $order 1 end] [list $mux]] {
      lassign [position $previous] x1 y1
      lassign [position $next] x2 y2
      if {abs($x2 - $x1) + abs($y2 - $y1) <= $long_link} continue
      set pin [$next findITerm [expr {$next eq $mux ? "A1" : "SCD"}]]
      insert_buffer -load_pins [get_pins [$pin getName]] -buffer_cell sg13g2_buf_4 -location [list $x1 $y1] \
        -buffer_name scan_link_buffer -net_name scan_link_net
      incr buffered
    }
  }
  detailed_placement

  # read back
  set handle [open $::out/reports/scan_restitch.txt w]
  set header [format "%-6s %-12s %-12s %6s %8s %12s %10s %13s %12s %13s" chain "scan in" "scan out" flops falling \
    "shift cycles" "wire (mm)" "leaf changes" "wire before" "changes before"]
  puts $header
  puts $handle $header
  set total_before 0
  set total_after 0
  foreach chain [read_chains] order $orders old $before index {0 1 2 3 4 5 6 7} {
    lassign $chain y bit input_pin input_net out_bit mux flops
    set flops [lmap entry $flops {lindex $entry 0}]
    lassign $old length head changes wire
    if {$flops ne $order || [llength $flops] != $length || [string match *.stage1* [[lindex $flops end] getName]]} {
      error "scan restitch: the chain from adc_data\[$bit\] does not read back as ordered"
    }
    set line [format "%s %13d %12.1f %13d" [chain_line $index $bit $out_bit $length $head \
      [chain_wire [$input_pin getInst] $flops $mux]] [leaf_changes $flops] [expr {$wire / 1000}] $changes]
    puts $line
    puts $handle $line
    incr total_before $changes
    incr total_after [leaf_changes $flops]
  }
  set line "leaf changes on all chains: $total_before before, $total_after after, over [dict size $leaves] leaves; $buffered links buffered"
  puts $line
  puts $handle $line
  close $handle
}
restitch_scan_chains
