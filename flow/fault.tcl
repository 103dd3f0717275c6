source flow/kit.tcl
source flow/settings.tcl
set fault $::env(FLOW_FAULT)
read_db $::env(FLOW_OUT)/place.odb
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
} else {
  error "no fault $fault"
}
file mkdir $::env(FLOW_OUT)/faults
write_db $::env(FLOW_OUT)/faults/$fault.odb
