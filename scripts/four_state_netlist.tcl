read_db $::env(FOUR_STATE_ODB)
set block [ord::get_db_block]

# pad fillers, corners and bond pads carry no logic and have no Liberty function
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {PAD_SPACER COVER}} {
    odb::dbInst_destroy $inst
  }
}

write_verilog $::env(FOUR_STATE_NETLIST)
