source flow/kit.tcl
source flow/settings.tcl
set out $::env(FLOW_OUT)
set folder $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(FLOW_THREADS)
file mkdir $folder

# One corner a session, because a timing model written with several corners loaded takes the slow
# corner's delays into the fast one.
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
  read_liberty -corner $corner $lib
}
read_db $out/finish.odb
foreach file $::env(FLOW_SDC) {
  read_sdc $file
}
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# parasitics from the routed wires, with the capacitance 12% high at slow and 12% low at fast
set spef $folder/${top}_$corner_name($corner).spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $spef
set handle [open $spef]
set text [read $handle]
close $handle
regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get {typical 1 slow 1.12 fast 0.88} $corner] PF" text
set handle [open $spef w]
puts -nonewline $handle $text
close $handle
read_spef $spef
write_timing_model -library_name ${top}_$corner_name($corner) -cell_name $top $folder/${top}_$corner_name($corner).lib

# netlists with and without the fill cells, and the abstract, once
if {$corner eq "typical"} {
  set fill_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_Filler* [$master getName]]} {
        lappend fill_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill_masters $folder/$top.v
  write_verilog $folder/$top.fill.v
  write_verilog -include_pwr_gnd $folder/$top.pg.v
  write_abstract_lef -bloat_occupied_layers $folder/$top.lef
}
