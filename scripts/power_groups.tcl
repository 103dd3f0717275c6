source flow/kit.tcl
set report $::env(POWER_GROUPS_REPORT)

read_db $::env(POWER_ODB)
foreach lib [corner_libs typical] {
  read_liberty $lib
}
foreach file $::env(POWER_SDC) {
  read_sdc $file
}

# The hand-off's typical SPEF is the extraction that scripts/power.tcl makes, so the totals match make power.
read_spef $::env(POWER_SPEF)
set_propagated_clock [all_clocks]
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
set block [ord::get_db_block]

proc unit_of {name} {
  set parts [split $name .]
  if {[lindex $parts 0] ne "u_core" || [llength $parts] < 3} {
    return core
  }
  set unit [lindex $parts 1]
  return [expr {[string match u_* $unit] ? [string range $unit 2 end] : "core"}]
}

set root_gates {u_core.u_frontend_gate.u_cell frontend u_core.u_array_gate.u_cell array
  u_core.u_supervisor_gate.u_cell supervisor u_core.u_bist_gate.u_cell bist}
set clock_muxes {u_core.u_adc_clock_mux.u_cell digitizer u_core.u_spi_clock_mux.u_cell spi
  u_core.u_event_clock_mux.u_cell event}

# clock network from the clock pads: buffers, inverters, gates and the clock muxes, with the tree level of
# each and the root gate or mux above it
set queue {}
foreach {pad domain} {pad_clk_core trunk pad_adc_clk digitizer pad_spi_sclk spi} {
  lappend queue [list [[[$block findInst $pad] findITerm p2c] getNet] 0 $domain]
}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net level domain
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[info exists clock_cell($name)]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set kind buffer
      set next $domain
    } elseif {[string match sg13g2_dlygate* $master]} {
      set kind delay
      set next $domain
    } elseif {[string match sg13g2_*lgcp* $master] && $pin eq "CLK"} {
      if {[dict exists $root_gates $name]} {
        set kind "root gate"
        set next [dict get $root_gates $name]
      } else {
        set kind "fine gate"
        set next [list [lindex $domain 0] gated]
      }
    } elseif {[dict exists $clock_muxes $name]} {
      set kind mux
      set next [dict get $clock_muxes $name]
    } else {
      continue
    }
    set clock_cell($name) [list [expr {$level + 1}] $next $kind]
    foreach iterm_out [$inst getITerms] {
      if {[$iterm_out getIoType] eq "OUTPUT" && [$iterm_out getNet] ne "NULL"} {
        lappend queue [list [$iterm_out getNet] [expr {$level + 1}] $next]
      }
    }
  }
}

# Every other cell takes the unit of the first register or macro that its outputs reach, since flat
# synthesis leaves combinational cells without a hierarchical name.
proc reached_unit {inst} {
  global unit_cache
  set stack [list $inst]
  set seen {}
  while {[llength $stack]} {
    set stack [lassign $stack current]
    set key [$current getName]
    if {[info exists unit_cache($key)]} {
      return $unit_cache($key)
    }
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        set load_inst [$load getInst]
        set master [[$load_inst getMaster] getName]
        if {[is_register $master] || [string match RM_* $master]} {
          return [unit_of [string map {\\ {}} [$load_inst getName]]]
        }
        if {[string match sg13g2_IOPad* $master]} {
          return ports
        }
        lappend stack $load_inst
      }
    }
  }
  return unreached
}

proc is_register {master} {
  return [expr {([string match sg13g2_*df* $master] || [string match sg13g2_dl?q* $master] ||
    [string match sg13g2_dl?rq* $master]) && ![string match sg13g2_dlygate* $master]}]
}

set scene [sta::cmd_scene]
foreach key {clock registers combinational macros pads physical} {
  set total($key) 0.0
}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set master [get_property $inst ref_name]
  set power [lindex [sta::instance_power $inst $scene] 3]
  if {[info exists clock_cell($name)]} {
    lassign $clock_cell($name) level domain kind
    set group clock
    set key "$domain,$kind"
    set clock_by($key) [expr {[info exists clock_by($key)] ? $clock_by($key) + $power : $power}]
    incr clock_count($key)
    set level_by($level) [expr {[info exists level_by($level)] ? $level_by($level) + $power : $power}]
    incr level_count($level)
    foreach {pattern role} {{^clock_balance} balance {^(clock_trunk|clock_branch_root|clock_ungated_root)} trunk
        {^(clock_slew|\S*clock_pin)} {clock-pin repair} {^(clkbuf|clkload)} tree {^clock_event} event {} other} {
      if {[regexp $pattern $name]} {
        break
      }
    }
    if {$kind in {"root gate" "fine gate"}} {
      set role gate
    }
    set key "$role,$master"
    set cell_by($key) [expr {[info exists cell_by($key)] ? $cell_by($key) + $power : $power}]
    incr cell_count($key)
  } elseif {[string match RM_* $master]} {
    set group macros
    set unit [unit_of $name]
  } elseif {[string match sg13g2_IOPad* $master]} {
    set group pads
  } elseif {[string match sg13g2_fill* $master] || [string match sg13g2_Filler* $master] ||
      [string match sg13g2_Corner $master] || [string match sg13g2_antenna* $master] ||
      [string match bondpad* $master]} {
    set group physical
  } elseif {[is_register $master]} {
    set group registers
    set unit [unit_of $name]
  } else {
    set group combinational
    set unit [reached_unit [sta::sta_to_db_inst $inst]]
    set unit_cache([[sta::sta_to_db_inst $inst] getName]) $unit
  }
  set total($group) [expr {$total($group) + $power}]
  if {$group in {registers combinational macros}} {
    set key "$unit,$group"
    set unit_by($key) [expr {[info exists unit_by($key)] ? $unit_by($key) + $power : $power}]
    incr unit_count($key)
    lappend units $unit
  }
}

set handle [open $report w]
puts $handle "saif $::env(POWER_SAIF)"
puts $handle "groups (mW)"
set sum 0.0
foreach key {clock registers combinational macros pads physical} {
  puts $handle [format "  %-16s %9.4f" $key [expr {1000 * $total($key)}]]
  set sum [expr {$sum + $total($key)}]
}
puts $handle [format "  %-16s %9.4f" total [expr {1000 * $sum}]]
puts $handle [format "  %-16s %9.4f" "standard cells" \
  [expr {1000 * ($total(clock) + $total(registers) + $total(combinational) + $total(physical))}]]

puts $handle "clock network by domain and cell (cells, mW)"
foreach key [lsort [array names clock_by]] {
  lassign [split $key ,] domain kind
  puts $handle [format "  %-12s %-11s %6d %9.4f" $domain $kind $clock_count($key) [expr {1000 * $clock_by($key)}]]
}
puts $handle "clock network by role and cell (cells, mW)"
foreach key [lsort [array names cell_by]] {
  lassign [split $key ,] role master
  puts $handle [format "  %-16s %-22s %6d %9.4f" $role $master $cell_count($key) [expr {1000 * $cell_by($key)}]]
}
puts $handle "clock network by level (cells, mW)"
foreach level [lsort -integer [array names level_by]] {
  puts $handle [format "  %3d %6d %9.4f" $level $level_count($level) [expr {1000 * $level_by($level)}]]
}
puts $handle "units (registers, mW; combinational, mW; macros, mW)"
foreach unit [lsort -unique $units] {
  set line [format "  %-18s" $unit]
  foreach group {registers combinational macros} {
    set key "$unit,$group"
    append line [format " %6d %9.4f" [expr {[info exists unit_count($key)] ? $unit_count($key) : 0}] \
      [expr {[info exists unit_by($key)] ? 1000 * $unit_by($key) : 0.0}]]
  }
  puts $handle $line
}
close $handle

sta::redirect_file_append_begin $report
report_power -digits 6
sta::redirect_file_end
