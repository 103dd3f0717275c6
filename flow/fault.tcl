source flow/kit.tcl
source flow/settings.tcl
set fault $::env(FLOW_FAULT)
set stage [expr {[info exists ::env(FLOW_FAULT_STAGE)] ? $::env(FLOW_FAULT_STAGE) : "place"}]
read_db $::env(FLOW_OUT)/$stage.odb
set block [ord::get_db_block]

# deliberate test faults for the floorplan and flow checks, written beside the placed database
if {$fault eq "rotate_macro"} {
  foreach inst [$block getInsts] {
    if {[string match *u_basis_mem.*u_sram [$inst getName]]} {
      $inst setPlacementStatus PLACED
      $inst setOrient R180
      $inst setPlacementStatus FIRM
    }
  }
} elseif {$fault eq "cell_in_keepout"} {
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
      $inst setLocation [expr {[$core xMax] - 100000}] [expr {[$core yMax] - 100000}]
      break
    }
  }
} elseif {$fault eq "supply_pin_open"} {
  foreach inst [$block getInsts] {
    if {[string match *u_queue_mem.*u_sram [$inst getName]]} {
      [$inst findITerm VDDARRAY!] disconnect
    }
  }
} elseif {$fault eq "sram_straps_removed"} {
  foreach inst [$block getInsts] {
    if {[string match *u_basis_mem.*u_sram [$inst getName]]} {
      set macro [$inst getBBox]
    }
  }
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          set layer [expr {$via eq "NULL" ? [[$box getBlockVia] getBottomLayer] : [$via getBottomLayer]}]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getName] in {Metal4 Metal5} && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax] \
            && [$box xMin] <= [$macro xMax] && [$box xMax] >= [$macro xMin]} {
          odb::dbSBox_destroy $box
        }
      }
    }
  }
} elseif {$fault eq "scan_link_cut"} {
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
    set driver [[$scan_input getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
      $scan_input disconnect
      puts "cut the scan link into [$inst getName]"
      break
    }
  }
} elseif {$fault eq "signal_on_topmetal1"} {
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set box [[lindex [$net getITerms] 0] getBBox]
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint [$box xMin] [$box yMin]
    $encoder addPoint [expr {[$box xMin] + 20000}] [$box yMin]
    $encoder end
    puts "signal net [$net getName] rewired on TopMetal1"
    break
  }
} else {
  error "no fault $fault"
}
file mkdir $::env(FLOW_OUT)/faults
write_db $::env(FLOW_OUT)/faults/$fault.odb
