# PLATFORM
set orfs_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $orfs_dir/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# The first Vt gives the flops, ties and clock buffers.
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set primary_vt [lindex $vt_tags 0]

# LIBERTY AT THE SLOW CORNER
set corner_libs {}
foreach vt $vt_names {
  lappend corner_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# MACROS
set macro_names {fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64}
set macro_libs {}
set macro_lefs {}
foreach macro $macro_names {
  lappend macro_libs $lib_dir/$macro.lib
  lappend macro_lefs $lef_dir/$macro.lef
}

# LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELL CHOICE
# The platform bars the fractional drives, scan flops and clock gates from
# mapping. The Q-output and set/reset flops are barred too because they have no
# scan twin, so every plain flop comes out as DFFHQN or DFFLQN.
set dont_use_synth {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_vt
set tie_low_cell TIELOx1_ASAP7_75t_$primary_vt
set buffer_cell BUFx2_ASAP7_75t_$primary_vt
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set site_name asap7sc7p5t
