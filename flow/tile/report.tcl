source flow/common/openroad.tcl
set build $::env(TILE_BUILD)
set corner $::env(TILE_CORNER)
set report $build/reports/6_final.$corner

read_libraries $corner
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/stc_tile.func.sdc
read_spef $build/6_final.spef

# timing
tee -file $report.txt {report_wns -digits 1}
tee -file $report.txt -append {report_tns -digits 1}
tee -file $report.txt -append {report_worst_slack -min -digits 1}
tee -file $report.txt -append {report_tns -min -digits 1}
tee -file $report.txt -append {report_clock_latency -digits 1}
tee -file $report.txt -append {report_clock_skew -setup -digits 1}
tee -file $report.txt -append {report_clock_skew -hold -digits 1}
tee -file $report.txt -append {report_design_area}
tee -quiet -file $report.paths.txt {report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1}
tee -quiet -file $report.paths.txt -append {report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1}
tee -quiet -file $report.paths.txt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# wire length
tee -file $report.txt -append {report_wire_length -net * -detailed_route -summary}
