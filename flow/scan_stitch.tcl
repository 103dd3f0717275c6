source flow/setup.tcl
source flow/scan_chains.tcl
load_stage global_place
set block [ord::get_db_block]

# scan flops by clock edge, each with its position
set falling {}
set rising {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set entry [list $inst {*}[position $inst]]
  if {[falling_edge $inst]} {
    lappend falling $entry
  } else {
    lappend rising $entry
  }
}

# Chain k takes the k-th band of flops from south to north, from the k-th scan input pad to the k-th scan
# output pad counted the same way. The falling-edge digitizer flops head the chains, so that no chain passes
# from a rising to a falling edge and none needs a lockup latch.
set chain_count 8
set inputs {}
set outputs {}
foreach bit {0 1 2 3 4 5 6 7} {
  set input_pin [core_pin_of_port "adc_data\[$bit\]"]
  lappend inputs [list $bit $input_pin [lindex [position [$input_pin getInst]] 1]]
  set output_pin [core_pin_of_port "evt_data\[$bit\]"]
  set mux [$block findInst scan_out_mux_$bit]
  if {$mux eq "NULL"} {
    error "evt_data\[$bit\] has no scan-out mux"
  }
  lappend outputs [list $bit $mux [lindex [position [$output_pin getInst]] 1]]
}
set inputs [lsort -real -index 2 $inputs]
set outputs [lsort -real -index 2 $outputs]

set falling [lsort -real -index 2 $falling]
set rising [lsort -real -index 2 $rising]
set total [expr {[llength $falling] + [llength $rising]}]

# Each band is walked in columns from west to east, up one column and down the next, which keeps every link
# short and ends the chain at the east side beside its output pad.
set column_width 40.0
set chains {}
set falling_start 0
set rising_start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set falling_end [expr {($chain + 1) * [llength $falling] / $chain_count}]
  set head [lsort -real -index 1 [lrange $falling $falling_start $falling_end-1]]
  set band_length [expr {$length - [llength $head]}]
  set band [lrange $rising $rising_start [expr {$rising_start + $band_length - 1}]]
  set falling_start $falling_end
  incr rising_start $band_length

  set columns {}
  foreach entry $band {
    dict lappend columns [expr {int(floor([lindex $entry 1] / $column_width))}] $entry
  }
  set order [lmap entry $head { lindex $entry 0 }]
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -real -index 2 [dict get $columns $column]]
    if {!$upward} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap entry $members { lindex $entry 0 }]
    set upward [expr {!$upward}]
  }

  set order [end_off_synchronizer $order]
  lappend chains [list [lindex $inputs $chain] [lindex $outputs $chain] [llength $head] $order]
}
if {$rising_start != [llength $rising]} {
  error "stitching left [expr {[llength $rising] - $rising_start}] flops out"
}

# each scan input from the previous flop's output, the chain's last output into its pad mux
set handle [open $out/reports/scan_stitch.txt w]
puts $handle [format "%-6s %-12s %-12s %6s %8s %12s %10s" chain "scan in" "scan out" flops falling "shift cycles" "wire (mm)"]
set chain_index 0
foreach chain $chains {
  lassign $chain input output head order
  lassign $input in_bit input_pin
  lassign $output out_bit mux
  set net [$input_pin getNet]
  foreach flop [concat $order [list $mux]] {
    set pin [$flop findITerm [expr {$flop eq $mux ? "A1" : "SCD"}]]
    $pin disconnect
    $pin connect $net
    if {$flop ne $mux} {
      set net [[$flop findITerm Q] getNet]
    }
  }
  set line [chain_line $chain_index $in_bit $out_bit [llength $order] $head \
    [chain_wire [$input_pin getInst] $order $mux]]
  puts $line
  puts $handle $line
  incr chain_index
}
close $handle

save_stage scan_stitch
