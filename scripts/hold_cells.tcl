set stage $::env(HOLD_STAGE)
set database $::env(HOLD_FROM)/$stage.odb
if {![file readable $database]} {
  error "hold cells: cannot read $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "hold cells: $database holds no design"
}

# Hold repair cells are known by name: repair_timing's own and the ECO rounds' event register and shift-mode
# cells. Every other delay cell must be of a kind left out, or the report stops.
set repair_pattern {^hold\d+$}
set left_out_kinds {
  {(^|_)(clock|eco\w*)_balance_}          "clock balance cells"
  {^event_pad_hold_\d+$}                   "event pad cells"
  {^u_core\..*_delay.*\.u_(first|second)$} "macro input delay pairs of the RTL"
  {^spare_\d+_}                            "spare pool"
  {^_\d+_$}                                "delay cells that synthesis chose as logic"
}

proc repair_cell {inst} {
  set name [$inst getName]
  expr {[regexp $::repair_pattern $name] || [regexp {^eco\w*_(event|shift)_hold_\d+$} $name]}
}

# the kind of pin that a chain of hold cells ends on
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return "macro input"
  }
  if {[$master isPad]} {
    return "pad input"
  }
  if {[regexp {^sg13g2_s?df} $name]} {
    switch -- $pin {
      SCD {return "scan data (SCD)"}
      SCE {return "scan enable (SCE)"}
      D {return "flop data (D)"}
      RESET_B - SET_B {return "flop reset or set"}
    }
  }
  if {[regexp {^sg13g2_(slgcp|lgcp|dlh|dll)} $name] && $pin in {GATE SCE}} {
    return "clock gate or latch enable"
  }
  if {[regexp {^sg13g2_(dlh|dll)} $name] && $pin in {D RESET_B SET_B}} {
    return "latch data or reset"
  }
  if {[$master isCore] && ![regexp {^sg13g2_(antenna|fill|decap)} $name]} {
    return "logic input"
  }
  error "hold cells: no kind for pin $pin of [$inst getName] ($name)"
}

# sink pins below a hold cell, through the hold cells that follow it
proc sinks_of {inst} {
  set sinks {}
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} {
    error "hold cells: [$inst getName] drives no net"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match sg13g2_antenna* [[$load getMaster] getName]]} continue
    if {[repair_cell $load]} {
      lappend sinks {*}[sinks_of $load]
    } else {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    error "hold cells: [$inst getName] reaches no sink pin"
  }
  return $sinks
}

set scan_kinds {"scan data (SCD)" "scan enable (SCE)"}
set cells {}
set pins {}
set left_out {}
set eco_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[repair_cell $inst]} {
    set kinds {}
    set scan 0
    foreach iterm [sinks_of $inst] {
      set kind [pin_kind $iterm]
      lappend kinds $kind
      dict set pins $kind "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
      if {$kind in $scan_kinds} {
        set scan 1
      }
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] == 1} {
      set row [lindex $kinds 0]
    } elseif {$scan} {
      set row "scan and functional pins"
    } else {
      set row "several functional kinds"
    }
    dict lappend cells $row $inst
    if {[string match eco* $name]} {
      incr eco_cells
    }
    continue
  }
  if {![string match sg13g2_dlygate* $master]} continue
  set found ""
  foreach {pattern label} $left_out_kinds {
    if {[regexp $pattern $name]} {
      set found $label
      break
    }
  }
  if {$found eq ""} {
    error "hold cells: delay cell $name ($master) is of no known kind"
  }
  dict incr left_out $found
}

# one table for the stage
set lines [list "hold repair cells in $database, the stages before it included" [format "%-30s %8s %10s" "ends on" cells "sink pins"]]
set totals {scan 0 functional 0 both 0}
foreach row [lsort [dict keys $cells]] {
  set count [llength [dict get $cells $row]]
  set sink_count [expr {[dict exists $pins $row] ? [dict size [dict get $pins $row]] : ""}]
  lappend lines [format "%-30s %8d %10s" $row $count $sink_count]
  if {$row in $scan_kinds} {
    dict incr totals scan $count
  } elseif {$row eq "scan and functional pins"} {
    dict incr totals both $count
  } else {
    dict incr totals functional $count
  }
}
set scan_pins 0
foreach kind $scan_kinds {
  if {[dict exists $pins $kind]} {
    incr scan_pins [dict size [dict get $pins $kind]]
  }
}
lappend lines [format "%-30s %8d %10d" "scan pins only" [dict get $totals scan] $scan_pins] \
  [format "%-30s %8d" "functional pins only" [dict get $totals functional]] \
  [format "%-30s %8d" "both" [dict get $totals both]] \
  [format "%-30s %8d" "all" [tcl::mathop::+ {*}[dict values $totals]]]
if {$eco_cells} {
  lappend lines "of which ECO event register cells: $eco_cells"
}
lappend lines "delay cells left out: [join [lmap {label count} $left_out {format "%s %d" $label $count}] {, }]"

set handle [open $::env(FLOW_OUT)/reports/$stage.hold_cells.txt w]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle
