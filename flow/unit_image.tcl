set out $::env(FLOW_OUT)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
file mkdir $out/image
read_db $out/$stage.odb
set block [ord::get_db_block]

# Synthesis keeps the hierarchy only in register and wrapper names (u_core.u_projection...). Every other cell
# is written with its name's unit, or none, and unit_image.py assigns it from the registers it connects to.
set index_of {}
set handle [open $out/image/$stage.cells.csv w]
puts $handle "index,name,master,kind,x0,y0,x1,y1"
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set kind cell
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $handle [join [list $index [$inst getName] [$master getName] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
  dict set index_of [$inst getName] $index
  incr index
}
close $handle

# signal nets: each pin as instance index and position, macro pins at the pin itself
set handle [open $out/image/$stage.nets.csv w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set pins {}
  set driver -1
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $index_of $name]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
    } else {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[$iterm isOutputSignal]} {
      set driver [llength $pins]
    }
    lappend pins "[dict get $index_of $name]:$x:$y"
  }
  if {[llength $pins] > 1} {
    puts $handle "[$net getName] $driver [join $pins { }]"
  }
}
close $handle

set core [$block getCoreArea]
set die [$block getDieArea]
set handle [open $out/image/$stage.outline.txt w]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $handle "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $handle "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {[$blockage isSoft] ? "soft" : "hard"}]"
}
close $handle
