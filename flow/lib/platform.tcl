# ASAP7 VIEWS
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]

set vt_flavours {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}

# Slow corner for synthesis and placement, fast corner added for hold from the
# clock tree on
proc corner_liberty {corner} {
  global lib_dir vt_flavours
  set files {}
  foreach flavour $vt_flavours {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}
set liberty_files [corner_liberty SS]
set fast_liberty_files [corner_liberty FF]
set typical_liberty_files [corner_liberty TT]
set cell_lefs {}
foreach flavour $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $flavour]_1x_220121a.lef
}
# Flops are mapped in LVT. Ties, taps and the port buffer are RVT, the port
# buffer being the SDC's driving cell.
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# fakeram has a typical view only
set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_liberty {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_liberty $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has an asynchronous set or reset
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set port_buffer {BUFx2_ASAP7_75t_R A Y}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set site_name asap7sc7p5t
set slvt_limit 0.32

# GRID PITCHES (um)
set site_width 0.054
set row_height 0.27
set m5_pitch 0.048
# common pitch of the site and M5, and of the rows and M2, M4 and M6
set x_pitch 0.432
set y_pitch 8.64
