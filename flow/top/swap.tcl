# Threshold-voltage swaps for setup on the routed, extracted wires: the
# analysis. Run by flow/top/finish.tcl in a session of its own; it writes
# the swaps as "instance master" lines and no database.
#
# The resizer's swaps call the global router's callback, which crashes in a
# session with no global route (run R4's tile ECO) and, with an incremental
# global route open, takes the detailed wires off every net that it marks
# (50 nets in a first try on run T11). So this session only finds the
# swaps, and finish.tcl makes them on a bare copy of the database, where no
# tool listens.
source flow/top/setup.tcl
source flow/top/corners.tcl

read_db $build/6_3_eco.odb
read_corner_libs
set_flow_rc
set_dont_use $dont_use_cells
set report $build/reports/6_final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_3_eco.final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_3_eco.final.spef
}
set ::clock_tree_built 1
read_sdc constraints/stc_top.func.sdc
set_propagated_clock [all_clocks]
tee -file $report.swap.txt {report_worst_slack -max -digits 1}
tee -file $report.swap.txt -append {report_worst_slack -min -digits 1}
# the clock pins' slew on the final wires, for the record (flow/top/slew_fix.tcl)
source flow/top/slew_fix.tcl
clock_pin_slews 50 $report.swap.txt " on the final wires"

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 10 -max_passes 50
tee -file $report.swap.txt -append {report_worst_slack -max -digits 1}
tee -file $report.swap.txt -append {report_worst_slack -min -digits 1}

set out [open $build/6_3_eco.swaps.txt w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "swap: $name was added; only swaps are expected"
  }
  set master [[$inst getMaster] getName]
  set was [dict get $before $name]
  if {$master ne $was} {
    if {[string map {_SL "" _L "" _R ""} $master] ne [string map {_SL "" _L "" _R ""} $was]} {
      error "swap: $name went from $was to $master, not a threshold-voltage swap"
    }
    puts $out "$name $master"
    incr count
  }
}
close $out
if {[llength [[ord::get_db_block] getInsts]] != [dict size $before]} {
  error "swap: the number of instances changed"
}
set summary [open $report.swap.txt a]
puts $summary "threshold-voltage swaps: $count"
close $summary
