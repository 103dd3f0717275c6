source flow/setup.tcl
load_stage eco
set block [ord::get_db_block]

# plain fill cells: the kit's decap cells break Metal1 spacing (M1.b)
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# database and DEF before any parasitic extraction, which drops the router's patches
write_def $out/finish.def
save_stage finish

# stream out with the cells' layouts, where the kit and the platform keep them
set folder $out/finish
file mkdir $folder
set lefs [list $tech_lef $cell_lef {*}$pad_lefs]
set layouts [list $platform_dir/gds/sg13g2_stdcell.gds $platform_dir/gds/sg13g2_io.gds \
  $platform_dir/gds/bondpad_70x70.gds]
foreach master $sram_masters {
  lappend lefs [kit_view $master lef]
  lappend layouts [kit_view $master gds]
}
set handle [open $folder/lefs.txt w]
puts $handle [join $lefs "\n"]
close $handle
set handle [open $folder/layouts.txt w]
puts $handle [join $layouts "\n"]
close $handle
exec klayout -zz -r flow/gds.py -rd design=$out/finish.def -rd top_name=$top -rd lefs=$folder/lefs.txt \
  -rd gds_files=$folder/layouts.txt -rd out=$folder/$top.unsealed.gds >@ stdout 2>@ stderr

# seal ring around the die, from the kit's script
set die [$block getDieArea]
set env(PDK) ihp-sg13g2
set env(KLAYOUT_PATH) $env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
exec klayout -n sg13g2 -zz -r $env(KLAYOUT_PATH)/tech/scripts/sealring.py \
  -rd width=[ord::dbu_to_microns [$die dx]] -rd height=[ord::dbu_to_microns [$die dy]] \
  -rd input=$folder/$top.unsealed.gds -rd output=$folder/$top.sealed.gds >@ stdout 2>@ stderr

# the process monitor's corner, as the floorplan obstructed it on Metal1
set core [$block getCoreArea]
set monitor {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal1" && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
    set monitor [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
  }
}
if {![llength $monitor]} {
  error "no keep-out obstruction at the core's northeast corner"
}

# metal, Activ and GatPoly fill in the top cell
exec klayout -zz -r flow/fill.py -rd design=$folder/$top.sealed.gds -rd top_name=$top -rd threads=$::env(FLOW_THREADS) \
  -rd keepout=$monitor -rd out=$out/$top.partial.gds >@ stdout 2>@ stderr
file rename -force $out/$top.partial.gds $out/$top.gds

# slack of the finished database in both modes, one corner a session, on the last ECO round's wires
report_corner_slack finish finish {func shift} eco
