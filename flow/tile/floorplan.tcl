source flow/common/openroad.tcl
set build $::env(TILE_BUILD)
file mkdir $build/reports

# libraries and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries SS
read_verilog $build/1_synth.v
link_design stc_tile
read_sdc constraints/stc_tile.func.sdc
set_dont_use $dont_use_cells

# core size
# Every register is counted at the size of its scan twin, because the swap
# comes after the core is fixed.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFHQNx1_* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set cell_area [expr {$cell_area / double($dbu) / $dbu}]

# frozen outline
# The core was sized at 58% of the scan-counted cells of the tile at RTL
# freeze (5,056 um2) and then frozen, because the tile's and the top's die
# areas are at their limits. The die is a multiple of 2.16 um, which is a
# whole number of rows, sites and M4/M5 tracks, so abutted copies stay on one
# track grid. The utilization that the cells reach in it is reported below.
set margin 1.08
set die_width 95.04
set die_height 95.04
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# taps
# The tile takes the top's tap master. The top's lvs recognises taps by the
# masters that the top places, and with the LVT tap of release 1.1 it found
# none of the tiles' taps and named all 1,376 of their n-wells (run T12).
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $platform_dir/openRoad/tapcell.tcl

# pins
# Mating pins share one track: an output on the east (south) edge sits on the
# same y (x) as its input on the west (north) edge, so that unmirrored tiles
# abut through straight wires on one layer.
proc bus_order {groups} {
  set order {}
  foreach {name first last} $groups {
    set count [expr {$last - $first + 1}]
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend order [list [expr {($bit - $first + 0.5) / $count}] "$name\[$bit\]"]
    }
  }
  set names {}
  foreach entry [lsort -real -index 0 $order] {
    lappend names [lindex $entry 1]
  }
  return $names
}

proc edge_tracks {layer axis low high} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks {}
  foreach position [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}] {
    if {$position >= $low && $position <= $high} {
      lappend tracks $position
    }
  }
  return $tracks
}

proc spread {names tracks} {
  set slots {}
  set count [llength $names]
  set available [llength $tracks]
  if {$count > $available} {
    error "$count pins need more than the $available tracks of their edge"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend slots [lindex $tracks [expr {int(($index + 0.5) * $available / $count)}]]
  }
  return $slots
}

# edge order
# Slots marked - stay empty on the north edge, where the south edge carries
# the pins that the top drives from the centre.
set west [concat \
  {scan_in[0]} \
  [bus_order {act_in 0 79 res_in 0 54}] \
  {scan_in[1] act_ctl_in[0] act_ctl_in[1] act_ctl_in[2] pos_in[0] pos_in[1] scan_in[2]} \
  [bus_order {act_in 80 159 res_in 55 109}] \
  {scan_in[3]}]
set north [concat \
  [bus_order {wgt_in 0 79}] \
  {- - wgt_vld_in - - -} \
  [bus_order {wgt_in 80 159}]]
set south [concat \
  [bus_order {wgt_out 0 79}] \
  {rst_n scan_en wgt_vld_out clk test_mode credit} \
  [bus_order {wgt_out 80 159}]]

set die_width_dbu [expr {round($die_width * $dbu)}]
set die_height_dbu [expr {round($die_height * $dbu)}]
set keep [expr {round($margin * $dbu)}]
set m4_width [expr {[[$tech findLayer M4] getWidth] / double($dbu)}]
set m5_width [expr {[[$tech findLayer M5] getWidth] / double($dbu)}]
set depth 0.2

set rows [spread $west [edge_tracks M4 y $keep [expr {$die_height_dbu - $keep}]]]
foreach name $west y $rows {
  set y [expr {$y / double($dbu)}]
  set mate [string map {_in _out} $name]
  place_pin -pin_name $name -layer M4 -location [list [expr {$depth / 2}] $y] \
    -pin_size [list $depth $m4_width] -placed_status
  place_pin -pin_name $mate -layer M4 -location [list [expr {$die_width - $depth / 2}] $y] \
    -pin_size [list $depth $m4_width] -placed_status
}

set columns [spread $north [edge_tracks M5 x $keep [expr {$die_width_dbu - $keep}]]]
foreach top_name $north bottom_name $south x $columns {
  set x [expr {$x / double($dbu)}]
  if {$top_name ne "-"} {
    place_pin -pin_name $top_name -layer M5 -location [list $x [expr {$die_height - $depth / 2}]] \
      -pin_size [list $m5_width $depth] -placed_status
  }
  place_pin -pin_name $bottom_name -layer M5 -location [list $x [expr {$depth / 2}]] \
    -pin_size [list $m5_width $depth] -placed_status
}

# reports
set report $build/reports/2_floorplan
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set summary [format "core %.2f x %.2f um, die %.2f x %.2f um, %.1f um2 of cells with scan registers (%.1f%%)" \
  $core_width $core_height $die_width $die_height $cell_area [expr {100 * $cell_area / $core_width / $core_height}]]
puts $summary
set handle [open $report.area.txt w]
puts $handle $summary
close $handle
tee -file $report.area.txt -append {report_design_area}
tee -quiet -file $report.timing.txt {report_checks -path_delay max -format full_clock_expanded -digits 1}
tee -file $report.timing.txt -append {report_wns -digits 1}
tee -file $report.timing.txt -append {report_tns -digits 1}

write_db $build/2_floorplan.odb
