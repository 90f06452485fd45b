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

# Clock wires are estimated on M6. With M5, the long trunks to the north
# feeders and the tile rows read about 35 ps later than their routed wires
# against the short east feed (run T4), which the balance then carried into
# the real tree.
proc set_flow_rc {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M6
}

# A buffer put on a port net leaves the port's name on the inner net, which
# the Verilog writer then prints as the port's bit, so that the port gets two
# drivers in the netlist. Such nets are renamed.
proc rename_shadowed_nets {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
      $net rename "[$bterm getName]_inner"
      incr count
    }
  }
  puts "renamed $count nets that carried a port's name"
}

# buffers that hold repair has inserted so far, by their given name
proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

proc note_hold_buffers {path} {
  set line "hold buffers [hold_buffer_count]"
  puts $line
  set handle [open $path a]
  puts $handle $line
  close $handle
}
