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
read_db $build/4_place.odb
read_sdc constraints/stc_tile.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
# The platform bars every *xp* cell, the hold buffers HB1xp67 to HB4xp67
# among them. They give the most delay for their area, so hold repair may use
# them.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

# The platform prices clock wire at 51 ohm/um. The trunks run on M5 at 19, so
# the tree is built against that layer's resistance.
set_wire_rc -clock -layer M5

# clock tree
# The sixteen clock gates sit together near the centre and are fed by one
# buffer, because each level in front of them is repeated under every gate.
# SLVT buffers take about 40 ps off the insertion delay.
unset_case_analysis [get_ports {scan_en test_mode}]
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
  -macro_clustering_size 16 -macro_clustering_max_diameter 80 -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

set report $build/reports/5_cts
tee -file $report.clock.txt {report_clock_latency -scenes slow -digits 1}
tee -file $report.clock.txt -append {report_clock_latency -scenes fast -digits 1}
tee -file $report.slack.txt {report_wns -digits 1}
tee -file $report.slack.txt -append {report_tns -digits 1}
tee -file $report.slack.txt -append {report_worst_slack -min -digits 1}

# The port budgets count from the mean register arrival, which exists only
# now, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc constraints/stc_tile.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# repair
repair_design
# The buffer cap is raised so that hold repair can finish.
repair_timing -setup -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 60
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
tee -file $report.area.txt {report_design_area}
tee -file $report.clock.txt -append {report_clock_latency -scenes slow -digits 1}
tee -file $report.clock.txt -append {report_clock_latency -scenes fast -digits 1}
tee -file $report.slack.txt -append {report_wns -digits 1}
tee -file $report.slack.txt -append {report_tns -digits 1}
tee -file $report.slack.txt -append {report_worst_slack -min -digits 1}
tee -file $report.slack.txt -append {report_tns -min -digits 1}
foreach corner {slow fast} {
  tee -quiet -file $report.timing.$corner.txt "report_checks -scenes $corner -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1"
  tee -quiet -file $report.timing.$corner.txt -append "report_checks -scenes $corner -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1"
}
tee -quiet -file $report.drv.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
write_boxes $report.boxes

write_db $build/5_cts.odb
