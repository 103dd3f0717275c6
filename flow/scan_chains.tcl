proc core_pin_of_port {port} {
  set bterm [$::block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    foreach pin [[$iterm getInst] getITerms] {
      if {[[$pin getMTerm] getName] in {p2c c2p} && [$pin getNet] ne "NULL"} {
        return $pin
      }
    }
  }
  error "no pad with a core net on $port"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# odd count of inverters between the clock pin and the clock mux, gate or pad
proc falling_edge {flop} {
  set inversions 0
  set net [[$flop findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(inv|buf|clkinv|clkbuf)_} $master]} {
      break
    }
    if {[string match *inv_* $master]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$inversions % 2}]
}

proc position {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# the last flop drives the output pad, so it must not be a synchronizer's first stage
proc end_off_synchronizer {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *.stage1* [[lindex $order $index] getName]]} break
  }
  return [list {*}[lreplace $order $index $index] [lindex $order $index]]
}

# Manhattan length of the links from the scan input's pad through ORDER to the scan-out mux, in um
proc chain_wire {start order mux} {
  set wire 0
  set previous $start
  foreach inst [concat $order [list $mux]] {
    lassign [position $previous] x1 y1
    lassign [position $inst] x2 y2
    set wire [expr {$wire + abs($x2 - $x1) + abs($y2 - $y1)}]
    set previous $inst
  }
  return $wire
}

proc chain_line {chain in_bit out_bit flops head wire} {
  # A falling-edge head takes its bit half a cycle after the tester drives it, so it adds no cycle of its own.
  set cycles [expr {$flops - ($head > 0)}]
  return [format "%-6d %-12s %-12s %6d %8d %12d %10.1f" $chain "adc_data\[$in_bit\]" "evt_data\[$out_bit\]" \
    $flops $head $cycles [expr {$wire / 1000}]]
}
