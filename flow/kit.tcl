# kit views, read where the kit and the platform keep them
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set pad_lefs [list $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]

# corner names as the standard-cell Liberty files end
set corners {slow fast}
set corner_name(slow) slow_1p08V_125C
set corner_name(fast) fast_1p32V_m40C
set corner_name(typical) typ_1p20V_25C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typical) typ_1p20V_25C
set pad_corner(slow) slow_1p08V_3p0V_125C
set pad_corner(fast) fast_1p32V_3p6V_m40C
set pad_corner(typical) typ_1p2V_3p3V_25C

set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}

# the platform's copy where it has one, else the kit's, as sign-off looks them up
proc kit_view {master kind {corner ""}} {
  set name [expr {$kind eq "lib" ? "${master}_$::sram_corner($corner).lib" : "$master.$kind"}]
  foreach folder [list $::platform_dir $::sram_dir] {
    if {[file exists $folder/$kind/$name]} {
      return $folder/$kind/$name
    }
  }
  error "no $kind view of $master at $corner"
}

proc corner_libs {corner} {
  set libs [list $::platform_dir/lib/sg13g2_stdcell_$::corner_name($corner).lib \
    $::platform_dir/lib/sg13g2_io_$::pad_corner($corner).lib]
  foreach master $::sram_masters {
    lappend libs [kit_view $master lib $corner]
  }
  return $libs
}

# the platform bars slgcp_1, which synthesis needs for clock gating
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
