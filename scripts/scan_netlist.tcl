read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# filler, corner and bond pad cells carry no logic
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {PAD_SPACER COVER}} {
    odb::dbInst_destroy $inst
  }
}

write_verilog $::env(SCAN_NETLIST)
