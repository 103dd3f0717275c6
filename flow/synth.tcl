yosys -import
package require json

source flow/kit.tcl
set out $::env(FLOW_OUT)/synth
file mkdir $out

proc selected {args} {
  tee -q -o $::out/selection.txt select -list {*}$args
  set handle [open $::out/selection.txt]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return [lmap name $names { string range $name [string length $::top/] end }]
}

# cells, pads and macros as black boxes
read_liberty -lib $platform_dir/lib/sg13g2_stdcell_$corner_name(slow).lib
read_liberty -lib $platform_dir/lib/sg13g2_io_$pad_corner(slow).lib
foreach master $sram_masters {
  read_liberty -lib [kit_view $master lib slow]
}

# sources as design.json lists them
set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set slang_args [list --top $top]
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
  foreach folder [dict get $design inc] {
    lappend slang_args -I $folder
  }
}
set defines {}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
  set defines [dict get $design defines]
}
set window_positions [string trim $::env(WINDOW_POSITIONS)]
if {$window_positions ne "" && [dict exists $defines WINDOW_POSITIONS]} {
  dict set defines WINDOW_POSITIONS $window_positions
}
dict for {name value} $defines {
  lappend slang_args -D $name=$value
}
set files [dict get $design files]

# a parameter of an inner module can only be set by defparam from a second top
if {$window_positions ne "" && ![dict exists $defines WINDOW_POSITIONS]} {
  set handle [open $out/window_positions.sv w]
  puts $handle "module synthesis_parameters;\n  defparam $top.u_core.WINDOW_POSITIONS = $window_positions;\nendmodule"
  close $handle
  lappend slang_args --top synthesis_parameters
  lappend files $out/window_positions.sv
}
read_slang {*}$slang_args {*}$files
hierarchy -check -top $top
setattr -set keep 1 t:sg13g2_IOPad*

# assertions and prints are for simulation
chformal -remove
delete t:\$print

# generic synthesis
synth -top $top -flatten -run :fine
synth -top $top -run fine: -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# fine-grain clock gates, enabled for scan by the scan enable pad
set clock_gate_cell sg13g2_slgcp_1
set root_gates [selected t:$clock_gate_cell]
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -min_net_size 4
set scan_enable [selected w:scan_en %co:* t:sg13g2_IOPadIn %i %co:+\[p2c\] w:* %i]
if {[llength $scan_enable] != 1} {
  error "scan enable net not found: '$scan_enable'"
}
set clock_gates [selected t:$clock_gate_cell]
foreach gate $clock_gates {
  if {$gate ni $root_gates} {
    connect -port $gate SCE $scan_enable
  }
}

# registers keep their names
splitnets
yosys rename -wire t:*DFF*

# mapping
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set cell_lib $platform_dir/lib/sg13g2_stdcell_$corner_name(slow).lib
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use_args -D 8680
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out/$top.v

# cell counts
set all_cells [llength [selected t:*]]
set buffers [llength [selected t:sg13g2_buf_*]]
set ties [llength [selected t:sg13g2_tiehi t:sg13g2_tielo]]
set pads [llength [selected t:sg13g2_IOPad*]]
set macros [llength [selected t:RM_IHPSG13_*]]
set registers [llength [selected t:sg13g2_df* t:sg13g2_sdf*]]
set logic [expr {$all_cells - $buffers - $ties}]
set report [open $out/cells.txt w]
foreach {label value} [list \
  "window positions" [expr {$window_positions eq "" ? "design default" : $window_positions}] \
  "logic cells (no buffers or ties)" $logic \
  "all cells" $all_cells \
  "buffers" $buffers \
  "ties" $ties \
  "registers" $registers \
  "clock gates" [llength $clock_gates] \
  "pads" $pads \
  "macros" $macros] {
  puts $report [format "%-34s %s" $label $value]
}
close $report
tee -q -o $out/stat.txt stat -liberty $cell_lib
puts [exec cat $out/cells.txt]
