source flow/top/setup.tcl
source flow/top/corners.tcl

read_db $build/6_route.odb
read_corner_libs
set ::clock_tree_built 1
read_sdc constraints/stc_top.func.sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_dont_use $dont_use_cells

# extracted parasitics
# Hold at the fast corner read 25 ps worse after extraction than on the
# global-route estimate (run T3), so it is repaired again on the real wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_3_eco.spef
}

set report $build/reports/6_3_eco
tee -file $report.slack.txt {report_worst_slack -max -digits 1}
tee -file $report.slack.txt -append {report_worst_slack -min -digits 1}
tee -file $report.slack.txt -append {report_tns -min -digits 1}

# repair on extracted wires
# Resizing calls into the global router, which crashed in addDirtyNet when
# the session had no global route, so the old wires are removed and the
# block routed globally first.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $report.congestion.first.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0 -max_passes 30 -max_buffer_percent 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

# routing again
global_route -congestion_report_file $report.congestion.rpt -verbose
detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1

tee -file $report.area.txt {report_design_area}
note_hold_buffers $report.area.txt
write_db $build/6_3_eco.odb
