# ASAP7 kit files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# The first flavour gives the flops and the clock buffers.
set vt_flavours {L R SL}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Liberty by corner
set corner_code [dict create slow SS typical TT fast FF]

proc cell_libs {corner} {
  global lib_dir vt_flavours corner_code
  set code [dict get $corner_code $corner]
  set files {}
  foreach vt $vt_flavours {
    lappend files \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${code}_nldm_211120.lib.gz
  }
  return $files
}

# SRAM macros
set sram_masters {fakeram_256x128 fakeram7_256x32}
set sram_lefs [lmap master $sram_masters { string cat $platform_dir/lef/$master.lef }]

# The macros have one view only, a typical one, which serves every corner.
set sram_libs [lmap master $sram_masters { string cat $lib_dir/$master.lib }]

# Cells kept out of synthesis and repair
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DFFASRHQNx1*
  DHL*
  DLL*
}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# Placement and repair may also size scan flops
set placement_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]
lappend placement_dont_use SDFL*
