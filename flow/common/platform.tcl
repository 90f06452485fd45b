set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# threshold flavours
set vt_flavours {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}

set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

# Every register is mapped to DFFHQNx1, which the scan swap turns into SDFHx1.
# DFFHQx4 has no scan twin, and the other flops and latches are barred so that
# the swap meets a single master.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASR* DHL* DLL*
}

proc liberty_files {corner {flavours {LVT RVT SLVT}}} {
  global lib_dir
  set files {}
  foreach vt $flavours {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
