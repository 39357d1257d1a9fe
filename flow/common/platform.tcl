set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# threshold flavors
# LVT comes first because it gives the flops, tie cells and clock buffers.
# SLVT stays in the mix for the critical paths only, under a quarter of the cells.
set vt_flavors {L R SL}
set vt_primary L

# physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram_256x128}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
}

# liberty by corner
# SS is the kit's WC (0.63 V, 100 C), TT its TC, FF its BC.
proc corner_libs {corner} {
  global lib_dir vt_flavors
  set libs {}
  foreach flavor $vt_flavors {
    set vt ${flavor}VT
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

proc corner_seq_lib {corner} {
  global lib_dir vt_primary
  return $lib_dir/asap7sc7p5t_SEQ_${vt_primary}VT_${corner}_nldm_220123.lib
}

# the fakeram macros have a typical view only, used at every corner
set macro_libs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
}

set corners {SS TT FF}

# cells kept out of mapping and repair
# DFFHQx4 is the only flop with Q and has no scan twin, so every flop maps to
# DFFHQN and is swapped to SDFH later. the fractional drives crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* DHL* DLL*}

set tie_high_cell TIEHIx1_ASAP7_75t_$vt_primary
set tie_low_cell TIELOx1_ASAP7_75t_$vt_primary
set buffer_cell BUFx2_ASAP7_75t_$vt_primary
set tap_cell TAPCELL_ASAP7_75t_$vt_primary
set site_name asap7sc7p5t

# scan flops for each plain flop, same pins plus SE and SI
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

set filler_cells {}
foreach flavor $vt_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavor
  }
}
