source flow/common/openroad.tcl
source flow/tile/picture.tcl
set build $::env(TILE_BUILD)

# corners
define_corners slow fast
foreach library [liberty_files SS] {
  read_liberty -corner slow $library
}
foreach library [liberty_files FF] {
  read_liberty -corner fast $library
}
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/stc_tile.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
# The platform bars every *xp* cell, the hold buffers HB1xp67 to HB4xp67
# among them. They give the most delay for their area, so hold repair may use
# them.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
unset_case_analysis [get_ports {scan_en test_mode}]

# global route
# M2 carries the cells' pin escapes under the M1 and M2 rails, so it is given
# up the most capacity to keep detailed routing short.
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.25
set report $build/reports/6_route
global_route -congestion_iterations 50 -congestion_report_file $report.congestion.rpt

# repair on routed parasitics
estimate_parasitics -global_routing
tee -file $report.slack.txt {report_wns -digits 1}
tee -file $report.slack.txt -append {report_tns -digits 1}
tee -file $report.slack.txt -append {report_worst_slack -min -digits 1}
repair_design
# Hold at the fast corner reads up to 20 ps worse on extracted clock leaves
# than on the global-route estimate (run R1). Repair works to 15 ps here and
# the stage after detailed routing repairs on extracted wires.
repair_timing -setup -hold -hold_margin 15 -setup_margin 5 -max_buffer_percent 60
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
tee -file $report.slack.txt -append {report_wns -digits 1}
tee -file $report.slack.txt -append {report_tns -digits 1}
tee -file $report.slack.txt -append {report_worst_slack -min -digits 1}
tee -file $report.slack.txt -append {report_tns -min -digits 1}

# The kit's LEF carries no antenna rules, so there is nothing to repair and
# check_antennas only confirms it.
write_guides $build/6_route.guide
detailed_route -output_drc $report.drc.rpt \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report.antenna.txt

# reports
tee -file $report.area.txt {report_design_area}
write_boxes $report.boxes

write_db $build/6_route.odb
