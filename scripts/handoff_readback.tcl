source flow/kit.tcl
source flow/settings.tcl
set folder $::env(READBACK_VIEWS)
set corner $::env(READBACK_CORNER)

# the kit's views only, never the flow's database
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

read_verilog $folder/$::env(READBACK_NETLIST)
link_design $top
set block [ord::get_db_block]
puts "readback: instances [llength [$block getInsts]]"
foreach inst [$block getInsts] {
  incr count([[$inst getMaster] getName])
}
set fill 0
foreach master [array names count] {
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_Filler* $master]} {
    incr fill $count($master)
  }
}
puts "readback: fill $fill"
puts "readback: ports [llength [$block getBTerms]]"
puts "readback: port names [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]"

# each mode's constraints, read on their own; the driver counts every warning between the marks
if {[info exists ::env(READBACK_SDC)]} {
  puts "readback: sdc begin"
  read_sdc $folder/$::env(READBACK_SDC)
  puts "readback: sdc end"
  puts "readback: clocks [llength [all_clocks]]"
}

if {[info exists ::env(READBACK_SPEF)]} {
  puts "readback: spef begin"
  read_spef -corner $corner $folder/$::env(READBACK_SPEF)
  puts "readback: spef end"
  report_parasitic_annotation -report_unannotated
}
