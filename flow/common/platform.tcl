if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]

set sram_lef $platform_dir/lef/fakeregfile_128x64.lef
set sram_lib $lib_dir/fakeregfile_128x64.lib

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# libraries by corner
# the RVT sequential library is read only for the clock gate that the RTL instantiates.
set corner_names {ss tt ff}
set corner_tags {ss SS tt TT ff FF}

proc corner_libraries {corner} {
  global lib_dir sram_lib corner_tags
  set tag [dict get $corner_tags $corner]
  set libs {}
  foreach vt {LVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
  lappend libs $sram_lib
  return $libs
}

# cells kept out of mapping and repair
# DFFHQx4 and DFFLQx4 have no scan twin, so every flop is mapped to a DFFHQN.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* *_ASAP7_75t_R}
