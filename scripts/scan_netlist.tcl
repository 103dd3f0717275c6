read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# core and pad fillers, corners and bond pads carry no logic
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {PAD_SPACER COVER CORE_SPACER}} {
    odb::dbInst_destroy $inst
  }
}

write_verilog $::env(SCAN_NETLIST)
