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
    if {[sta::is_clock $output]} {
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

# slack with this corner alone, where the forwarded event clock takes no latency from the other
lappend lines ""
lappend lines [format "setup worst %.3f ns, total %.3f ns; hold worst %.3f ns, total %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

set handle [open $out/reports/$stage.clock_skew.$corner.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
