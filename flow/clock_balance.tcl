# a clock's arrival at a clock pin at the slow corner, from the edge that causes it, in ns
proc clock_arrival {pin {clock clk_core}} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ slow \\S+ $clock (\[v^\]) \\(clock prop\\)" [$path tag] -> mark]} continue
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Leaves are the nets that drive register clock pins, and each macro clock pin alone. Clock gates and the
# event divider drive clocks and are left out, as in the clock skew report.
proc clock_leaves {} {
  sta::worst_slack_cmd max
  set leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [$pin instance]
    if {[string match *gcp* [[$cell cell] name]]} continue
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output] || [llength [get_cells -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "full_name =~ *clock_mux*"]]} {
        set drives_clock 1
      }
    }
    set time [clock_arrival $pin]
    if {$drives_clock || $time eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend leaves [list pin $iterm] $time
    } else {
      dict lappend leaves [list net $net] $time
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_BIST_CLK]
    set time [clock_arrival [get_pins [$iterm getName]]]
    if {$time ne "" && ![dict exists $leaves [list pin $iterm]]} {
      dict lappend leaves [list pin $iterm] $time
    }
  }
  return $leaves
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clock gates and tree roots above a net, nearest first, through the tree's buffers and delay cells; the
# ungated branch ends on its root buffer. The tree builder names the root of each tree clkbuf_0_NET, and the
# buffer that parts a net's registers from its gates and macros clkbuf_regs_N.
proc gates_above {net} {
  set gates {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $gates
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$inst eq $::ungated_root} {
      return [lappend gates $inst]
    } elseif {[string match *gcp* $master]} {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      if {[regexp {^clkbuf_(0|regs)_} [$inst getName]]} {
        lappend gates $inst
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return $gates
    }
  }
}

# The input pin ahead of which delay cells go for a net: the pin of the buffer that drives it or that is its
# only load, else that of a new buffer of the given cell over all its loads.
set balance_count 0
set balance_prefix clock_balance
proc padding_point {net cell} {
  set driver [[$net getFirstOutput] getInst]
  if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    return [$driver findITerm A]
  }
  set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  set load [[sta::sta_to_db_pin [lindex $pins 0]] getInst]
  if {[llength $pins] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
    return [$load findITerm A]
  }
  lassign [[$driver findITerm [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]] getAvgXY] found x y
  insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${::balance_prefix}_buffer_$::balance_count -net_name ${::balance_prefix}_$::balance_count
  incr ::balance_count
  return [[[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst] findITerm A]
}

# where delay for a whole branch, tree or gate goes: ahead of its root buffer, ahead of a root gate, or behind
# any other gate
# A root gate's enable is launched from leaves about 4 ns down the tree, so its own clock pin takes the branch's
# delay to leave that time to the enable logic. Those few cells run at idle.
proc node_point {node} {
  if {[$node findITerm GCLK] eq "NULL"} {
    return [$node findITerm A]
  }
  if {$node in $::root_gates} {
    return [$node findITerm CLK]
  }
  return [padding_point [[$node findITerm GCLK] getNet] sg13g2_buf_8]
}

# a chain of cells ahead of an input pin, each placed at the pin
proc delay_ahead {iterm cells} {
  foreach cell $cells {
    lassign [$iterm getAvgXY] found x y
    insert_buffer -load_pins [get_pins [$iterm getName]] -buffer_cell $cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${::balance_prefix}_delay_$::balance_count -net_name ${::balance_prefix}_$::balance_count
    set iterm [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
    incr ::balance_count
  }
}

# cells for a wanted delay at the slow corner, each ahead of a buffer input
set cell_delay {sg13g2_dlygate4sd3_1 0.61 sg13g2_dlygate4sd1_1 0.21 sg13g2_buf_1 0.1}
proc delay_cells {delay rounding} {
  set cells {}
  foreach {cell step} $::cell_delay {
    set least [expr {$cell eq [lindex $::cell_delay end-1] ? $step * (1.0 - $rounding) : $step}]
    while {$delay >= $least} {
      lappend cells $cell
      set delay [expr {$delay - $step}]
    }
  }
  return $cells
}

proc cells_delay {cells} {
  return [tcl::mathop::+ 0.0 {*}[string map $::cell_delay $cells]]
}

proc leaf_summary {leaves} {
  set times [lsort -real [concat {*}[dict values [dict filter $leaves key {net *}]]]]
  return [format "%d register pins, %.3f to %.3f ns, mean %.3f ns" [llength $times] [lindex $times 0] \
    [lindex $times end] [mean $times]]
}

# register and macro clock pins below a net, through the tree's buffers, delay cells and gates
proc clock_sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {sdf|dff|dfr|dll|dlh} $master]} {
      lappend sinks $iterm
    } elseif {[regexp {buf|dlygate|gcp} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks_below [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

# Whether padding_point must add a buffer on a net, and whether the input that the delay cells would go ahead
# of is already driven by a delay cell, whose slow edge the next cell has taken up.
proc padding_adds_buffer {net} {
  if {[string match sg13g2_buf_* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    return 0
  }
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  return [expr {[llength $loads] != 1 ||
    ![regexp {^sg13g2_(buf|dlygate)} [[[[sta::sta_to_db_pin [lindex $loads 0]] getInst] getMaster] getName]]}]
}

proc behind_delay_cell {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return 0
  }
  return [regexp {^sg13g2_(dlygate|buf_1$)} [[[[$net getFirstOutput] getInst] getMaster] getName]]
}
