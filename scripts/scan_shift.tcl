source flow/kit.tcl
lassign $argv database folder
set chains $::env(FLOW_OUT)/reports/scan_stitch.txt
set threads $::env(FLOW_THREADS)
file mkdir $folder
set start [clock seconds]

proc run {log args} {
  if {[catch {exec {*}$args > $log 2>@1}]} {
    puts [exec tail -20 $log]
    error "failed: [lindex $args 0], see $log"
  }
}

# netlist of the database
set ::env(SCAN_ODB) $database
set ::env(SCAN_NETLIST) $folder/netlist.v
run $folder/netlist.log openroad -no_init -exit scripts/scan_netlist.tcl

# Cell models come from the kit's Liberty. The reader leaves out the clock gate and models latches
# loosely, so tests/scan/gate_models.sv replaces those. Macros are empty shells, which shift never reads.
set commands [list "read_liberty -ignore_miss_func $platform_dir/lib/sg13g2_stdcell_$corner_name(slow).lib" \
  "read_liberty -ignore_miss_func $platform_dir/lib/sg13g2_io_$pad_corner(slow).lib" \
  "delete sg13g2_dlhrq_1 sg13g2_dllrq_1"]
foreach master $sram_masters {
  lappend commands "read_liberty -lib [kit_view $master lib slow]"
}
lappend commands "setattr -mod -unset blackbox =RM_IHPSG13_*" "write_verilog -noattr $folder/cells.v"
run $folder/cells.log yosys -q -p [join $commands "; "]

run $folder/verilator.log verilator --binary -j $threads --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir $folder/obj -o scan_shift $folder/cells.v tests/scan/gate_models.sv $folder/netlist.v tests/scan/scan_shift_tb.sv
set built [clock seconds]

set status [catch {exec $folder/obj/scan_shift +chains=$chains > $folder/shift.log 2>@1}]
foreach line [split [exec cat $folder/shift.log] "\n"] {
  if {[regexp {^(PASS|FAIL)|scan shift|Fatal|Error} $line]} {
    puts $line
  }
}
puts "scan shift of $database: [expr {$built - $start}] s to build, [expr {[clock seconds] - $built}] s to run"
exit $status
