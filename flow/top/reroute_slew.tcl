source flow/top/setup.tcl
source flow/top/corners.tcl

# slew round on the final route's extracted wires
# The final route draws every wire anew, so long nets move as they did in
# the ECO's own routes (flow/top/slew_fix.tcl). The ECO's slew round runs
# again on these wires, and the block is routed again only if it edits.
read_db $build/6_4_reroute.odb
read_corner_libs
set_flow_rc
set_dont_use $dont_use_cells
set report $build/reports/6_5_slew
file delete $report.txt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_4_reroute.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_4_reroute.spef
}
set ::clock_tree_built 1
read_sdc constraints/stc_top.func.sdc
set_propagated_clock [all_clocks]
tee -file $report.txt -append {report_worst_slack -max -digits 1}
tee -file $report.txt -append {report_worst_slack -min -digits 1}

source flow/top/slew_fix.tcl
lassign [slew_pins 256 $report.txt] drivers loads
set clock_slow [clock_pin_slews 50 $report.txt]
global_route -start_incremental
set edits [buffer_slow_loads $loads $report.txt]
incr edits [upsize_drivers $drivers $report.txt]
incr edits [fix_clock_slew $clock_slow $report.txt]

# route again
# The detailed router routes every guide again even where a net kept its
# wires (flow/top/eco.tcl), so every signal wire is taken off first.
if {$edits > 0} {
  detailed_placement -max_displacement {60 30}
  check_placement -verbose
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $report.congestion.rpt
  detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1
} else {
  global_route -end_incremental
}
set out [open $report.txt a]
puts $out "slew round: $edits edits"
close $out

write_db $build/6_5_slew.odb
