source flow/setup.tcl
load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

proc core_net_of_port {port} {
  set bterm [$::block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    foreach pin [$pad getITerms] {
      if {[[$pin getMTerm] getName] in {p2c c2p} && [$pin getNet] ne "NULL"} {
        return [list $pad $pin [$pin getNet]]
      }
    }
  }
  error "no pad with a core net on $port"
}

set scan_enable [lindex [core_net_of_port scan_en] 2]
set test_mode [lindex [core_net_of_port test_mode] 2]

proc cell_area {} {
  set area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  return $area
}
set area_before [cell_area]

# Every flop becomes its scan twin under the same name. The scan input waits on the flop's own output
# until stitching, which needs the placed positions.
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set replaced {}
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set scan_master [$db findMaster [string map {sg13g2_df sg13g2_sdf} $master_name]]
  if {$scan_master eq "NULL"} {
    error "no scan flop in the kit for $name ($master_name)"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $connections Q]
  dict incr replaced [$scan_master getName]
}

# The chains leave on the event data pads, so each pad takes its core net through a mux that test mode
# switches to the chain's last flop. Until stitching both mux inputs carry the event data.
set mux_master [$db findMaster sg13g2_mux2_1]
foreach bit {0 1 2 3 4 5 6 7} {
  lassign [core_net_of_port "evt_data\[$bit\]"] pad pad_pin event_net
  set mux [odb::dbInst_create $block $mux_master scan_out_mux_$bit]
  set mux_net [odb::dbNet_create $block scan_out_$bit]
  $pad_pin disconnect
  $pad_pin connect $mux_net
  [$mux findITerm X] connect $mux_net
  [$mux findITerm A0] connect $event_net
  [$mux findITerm A1] connect $event_net
  [$mux findITerm S] connect $test_mode
}
connect_supplies

set area_after [cell_area]

set handle [open $out/reports/scan.txt w]
foreach {label value} [list \
  "flops replaced" [llength $flops] \
  "scan flops by cell" $replaced \
  "scan-out muxes" 8 \
  "cell area (um2)" [format "%.0f before, %.0f after (%+.1f%%)" $area_before $area_after \
    [expr {100.0 * ($area_after - $area_before) / $area_before}]]] {
  puts [format "%-20s %s" $label $value]
  puts $handle [format "%-20s %s" $label $value]
}
close $handle
save_stage scan
