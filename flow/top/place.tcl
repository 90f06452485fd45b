source flow/top/setup.tcl
source flow/top/scan.tcl
source flow/top/picture.tcl

read_db $build/3_pdn.odb
read_slow_libs
read_sdc constraints/stc_top.func.sdc
set_flow_rc

set_dont_use $dont_use_cells

# array outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set north_west [[$block findInst u_tile_r0_c0] getBBox]
set south_east [[$block findInst u_tile_r1_c3] getBBox]
set array_left [$north_west xMin]
set array_right [$south_east xMax]
set row0_bottom [$north_west yMin]
set row1_top [$south_east yMax]
set row1_bottom [$south_east yMin]
set core_bottom [[$block getCoreArea] yMin]

# the middle channel and the south band are closed while the placer spreads
# the units, which would otherwise flood them from the east strip, and are
# reopened for the tile reset registers and the repair buffers
set reserved [list \
  [odb::dbBlockage_create $block $array_left $row1_top $array_right $row0_bottom] \
  [odb::dbBlockage_create $block $array_left $core_bottom $array_right $row1_bottom]]

# global placement
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

foreach blockage $reserved {
  odb::dbBlockage_destroy $blockage
}

# reset registers beside each tile's reset pin, found through any buffers
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "stc_tile"} continue
  set pin [$tile findITerm rst_n]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[[$tile getBBox] yMin] - 2 * $dbu}]
  set net [$pin getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    $driver setLocation $x $y
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} break
    set net [[$driver findITerm A] getNet]
  }
}

# chains follow the placed flops
stitch_scan_chains

# port buffers
# Every switching port gets a buffer of its own. The scan controls are freed
# from their case analysis for it, since buffer_ports skips a constant input.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports {scan_en test_mode}]

# electrical repair
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# setup repair before legalization
repair_timing -setup -setup_margin 10 -max_passes 20

# legal placement
detailed_placement
check_placement -verbose
optimize_mirroring

# setup at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} \
  -format full_clock_expanded > $build/reports/place_setup.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set summary [open $build/reports/place_summary.txt w]
puts $summary [format "wns_ps %.1f" [sta::time_sta_ui $wns]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui $tns]]
foreach clock {clk fclk} {
  set worst [lindex [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1] 0]
  if {$worst ne ""} {
    puts $summary [format "wns_%s_ps %.1f" $clock [sta::time_sta_ui [$worst slack]]]
  }
}
puts $summary [format "cells %d" [llength [get_cells *]]]
close $summary
report_wns
report_tns
report_design_area

write_layout_svg $build/reports/place.svg
write_db $build/4_place.odb
write_verilog $build/4_place.v
