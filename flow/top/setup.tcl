source flow/common/platform.tcl

set platform $platform_dir
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/top"}]
set tile_views [expr {[info exists ::env(TOP_TILE_VIEWS)] ? $::env(TOP_TILE_VIEWS) : "build/tile/views"}]
file mkdir $build/reports

set rams {fakeram7_256x256 fakeram_256x64 fakeram_256x128}

proc read_design_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach ram $::rams {
    read_lef $::platform/lef/$ram.lef
  }
  read_lef $::tile_views/stc_tile.lef
}

# slow corner only; the rams have a typical view alone
proc read_slow_libs {} {
  source $::platform/liberty_suppressions.tcl
  foreach lib [liberty_files SS] {
    read_liberty $lib
  }
  foreach ram $::rams {
    read_liberty $::platform/lib/NLDM/$ram.lib
  }
  read_liberty $::tile_views/stc_tile_SS.lib
}

proc set_flow_rc {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}
