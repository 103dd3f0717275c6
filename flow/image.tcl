source flow/kit.tcl
source flow/settings.tcl
set folder $::env(FLOW_OUT)/image
file mkdir $folder
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
read_db $::env(FLOW_OUT)/$stage.odb
write_def $folder/$stage.def

set lefs [list $tech_lef $cell_lef {*}$pad_lefs]
foreach master $sram_masters {
  lappend lefs [kit_view $master lef]
}
set handle [open $folder/lefs.txt w]
puts $handle [join $lefs "\n"]
close $handle
