source flow/common/openroad.tcl
set build $::env(TILE_BUILD)

# corners
define_corners slow fast
foreach library [liberty_files SS] {
  read_liberty -corner slow $library
}
foreach library [liberty_files FF] {
  read_liberty -corner fast $library
}
read_db $build/6_route.odb
set ::clock_tree_built 1
read_sdc constraints/stc_tile.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
# The platform bars every *xp* cell, the hold buffers HB1xp67 to HB4xp67
# among them. They give the most delay for their area, so hold repair may use
# them.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

# extracted parasitics
# Hold at the fast corner reads about 20 ps worse on extracted clock leaves
# than on global-route estimates, so it is repaired again on the real wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_3_eco.spef
read_spef $build/6_3_eco.spef

set report $build/reports/6_3_eco
tee -file $report.slack.txt {report_worst_slack -max -digits 1}
tee -file $report.slack.txt -append {report_worst_slack -min -digits 1}
tee -file $report.slack.txt -append {report_tns -min -digits 1}

# routing again
# The detailed router, given the old wires of untouched nets with new guides,
# broke the connectivity of a port net (DRT "checkConnectivity break") in one
# attempt and reported close to a million markers in another. Every signal
# wire is therefore removed and the block routed again from a fresh global
# route, which costs the time of the routing stage. The global route comes
# ahead of the repair, because a cell swap without one crashed the router's
# callback (addDirtyNet).
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.25
global_route -congestion_iterations 50 -congestion_report_file $report.congestion.first.rpt

# hold repair
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 10
detailed_placement
check_placement -verbose

global_route -congestion_iterations 50 -congestion_report_file $report.congestion.rpt
detailed_route -output_drc $report.drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report.antenna.txt

tee -file $report.area.txt {report_design_area}
write_db $build/6_3_eco.odb
