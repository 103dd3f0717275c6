set database [expr {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne "" ? $::env(CHECK_ODB) : "$::env(FLOW_OUT)/place.odb"}]
set bar 90.0
read_db $database
set block [ord::get_db_block]

# a register is gated when a clock gate lies between its clock pin and the clock port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc gated {net depth} {
  if {$depth > 40 || $net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match sg13g2_*lgcp* $master]} {
    return 1
  }

  # follow buffers, inverters and clock muxes towards the root
  if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate|mux2)} $master]} {
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [gated [$input getNet] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# a damaged copy for the check's own test: every gate bypassed
if {[info exists ::env(GATING_FAULT)] && $::env(GATING_FAULT) eq "bypass"} {
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set gated_net [[$inst findITerm GCLK] getNet]
    foreach load [$gated_net getITerms] {
      if {[$load getInst] ne $inst} {
        $load connect $clock_net
      }
    }
  }
}

set registers 0
set behind_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_s?df} $master] || [regexp {^spare_\d+_flop$} [$inst getName]]} continue
  incr registers
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [gated [$clock_pin getNet] 0]} {
    incr behind_gates
  }
}

set share [expr {$registers ? 100.0 * $behind_gates / $registers : 0.0}]
puts [format "clock gating: %d of %d registers behind a clock gate (%.1f%%, at least %.0f%%)" \
  $behind_gates $registers $share $bar]
if {$registers == 0 || $share < $bar} {
  puts "clock gating check failed"
  exit 1
}
puts "clock gating check passed"
