source flow/kit.tcl
source flow/settings.tcl
set out $::env(FLOW_OUT)
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)

# One corner a session: with two loaded, a divided clock takes the slow latency up to its divider at the fast
# corner too.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef [kit_view $master lef]
}
define_corners $corner
foreach lib [corner_libs $corner] {
  set restated $out/views/[file tail $lib]
  read_liberty [expr {[file exists $restated] ? $restated : $lib}]
}
read_db $out/$stage.odb
set ::clock_tree_built 1
foreach file $::env(FLOW_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
# Routed wires are extracted with a process corner, or the timer takes none of them, and read back with the
# capacitance 12% high at slow and 12% low at fast, as at sign-off.
if {[[ord::get_db_block] designIsRouted 0]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  set spef $out/reports/$stage.clock_skew.$corner.spef
  write_spef $spef
  set handle [open $spef]
  set text [read $handle]
  close $handle
  regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get {slow 1.12 fast 0.88} $corner] PF" text
  set handle [open $spef w]
  puts -nonewline $handle $text
  close $handle
  read_spef $spef
} elseif {$stage eq "global_route"} {
  # The global route's own estimate, written ahead of its repairs, holds every clock net. A net that a repair
  # made after it keeps the placement estimate.
  estimate_parasitics -placement
  read_spef $out/global_route_estimate_$corner.spef
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# late arrival of the rising edge at a clock pin, from the clock's edge that causes it, in ns
proc pin_latency {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# sinks at register and macro clock pins, leaving out clock gates and the divider, which drive clocks
set block [ord::get_db_block]
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match *gcp* [[[$pin instance] cell] name]]} continue
  set drives_clock 0
  foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $output] || [llength [get_cells -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "full_name =~ *clock_mux*"]]} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} {
    lappend sinks $pin register
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros [$inst getName]
  foreach name {A_CLK A_BIST_CLK} {
    lappend sinks [get_pins [$inst getName]/$name] macro
  }
}

foreach {pin kind} $sinks {
  dict for {clock time} [pin_latency $pin] {
    dict lappend latency $clock $time
    dict lappend latency "$clock $kind" $time
    set at([get_full_name $pin]) $time
    dict set pin_clocks [get_full_name $pin] $clock $time
    dict set clock_pin_of [string map {\\ ""} [get_full_name [$pin instance]]] [get_full_name $pin]
  }
}

proc summary {times} {
  set times [lsort -real $times]
  set count [llength $times]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  set low [lindex $times 0]
  set high [lindex $times end]
  set central [expr {[lindex $times [expr {int(0.99 * ($count - 1))}]] - [lindex $times [expr {int(0.01 * ($count - 1))}]]}]
  return [format "%6d %8.3f %8.3f %8.3f %8.3f %8.3f" $count $low [expr {$sum / $count}] $high [expr {$high - $low}] \
    $central]
}

set lines {}
lappend lines "$stage at $corner: late arrival of the rising edge at clock pins, ns"
lappend lines [format "%-22s %6s %8s %8s %8s %8s %8s" clock sinks min mean max skew "skew 98%"]
foreach key [lsort [dict keys $latency]] {
  lappend lines [format "%-22s %s" $key [summary [dict get $latency $key]]]
}

# each macro's clock pin against the registers that its A_DOUT pins drive
lappend lines ""
lappend lines [format "%-22s %8s %10s %8s %8s %8s" macro A_CLK A_BIST_CLK dout_min dout_max offset]
foreach macro [lsort $macros] {
  set registers {}
  foreach iterm [[$block findInst $macro] getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set clock_pin [[$load getInst] findITerm CLK]
      if {$clock_pin eq "NULL"} continue
      set name [string map {\\ ""} [$clock_pin getName]]
      if {[info exists at($name)]} {
        lappend registers $at($name)
      }
    }
  }
  if {![llength $registers] || ![info exists at($macro/A_CLK)]} continue
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  regsub {\.g_macro\.u_sram$} $macro {} wrapper
  set bist [expr {[info exists at($macro/A_BIST_CLK)] ? [format %10.3f $at($macro/A_BIST_CLK)] : [format %10s -]}]
  lappend lines [format "%-22s %8.3f %s %8.3f %8.3f %8.3f" [string map {u_core. ""} $wrapper] $at($macro/A_CLK) $bist \
    $low $high [expr {$low - $at($macro/A_CLK)}]]
}

# Registers on port paths, against the mean of their clock over all registers: those that a data input
# reaches and those that drive an output, through logic of a few cells. Reset, scan enable and test mode
# fan out to every register and are left out.
proc sequential {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match *gcp* [[$inst getMaster] getName]]}]
}
proc registers_from {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match *IOPad* [[$inst getMaster] getName]]} continue
    if {[sequential $inst]} {
      lappend found [$inst getName]
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_from [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
proc registers_to {net depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [string match *IOPad* [[$inst getMaster] getName]]} {
    return {}
  }
  if {[sequential $inst]} {
    return [list [$inst getName]]
  }
  set found {}
  if {$depth > 0} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[registers_to [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}
set port_registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] || [$inst findITerm pad] eq "NULL"} continue
  set port [[$inst findITerm pad] getNet]
  if {$port eq "NULL"} continue
  set port [$port getName]
  if {$port in {rst_n scan_en test_mode} || [llength [get_clocks -quiet $port]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    switch [[$iterm getMTerm] getName] {
      p2c {lappend port_registers {*}[registers_from [$iterm getNet] 4]}
      c2p {lappend port_registers {*}[registers_to [$iterm getNet] 4]}
    }
  }
}
set port_times {}
foreach name [lsort -unique $port_registers] {
  set name [string map {\\ ""} $name]
  if {![dict exists $clock_pin_of $name]} continue
  set pin [dict get $clock_pin_of $name]
  dict for {clock time} [dict get $pin_clocks $pin] {
    dict set port_times $clock $pin $time
  }
}
lappend lines ""
lappend lines [format "%-22s %6s %8s %8s %8s %8s  %s" "port registers" sinks min max mean worst "worst register"]
foreach clock [lsort [dict keys $port_times]] {
  set all [dict get $latency "$clock register"]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set times [dict values [dict get $port_times $clock]]
  set worst 0.0
  set worst_name -
  dict for {name time} [dict get $port_times $clock] {
    if {abs($time - $mean) > abs($worst)} {
      set worst [expr {$time - $mean}]
      set worst_name $name
    }
  }
  lappend lines [format "%-22s %6d %8.3f %8.3f %8.3f %+8.3f  %s" $clock [llength $times] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] $mean $worst $worst_name]
}

# slack with this corner alone, where the forwarded event clock takes no latency from the other
lappend lines ""
lappend lines [format "setup worst %.3f ns, total %.3f ns; hold worst %.3f ns, total %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

set handle [open $out/reports/$stage.clock_skew.$corner.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
