source flow/top/setup.tcl
source flow/top/corners.tcl
source flow/top/picture.tcl

# setup on the routed wires: threshold-voltage swaps only
# The ECO's repair round repairs on extracted wires, but the nets that it
# makes have no parasitics there, and the block is routed again after it.
# In run T11 the repair left +20.1 ps at SS, and the routed block read
# -63.2 ps on wgt_data into the weight bank's index buffer: the port's hold
# buffers there sit in the congested north-west corner and their wires
# detoured (12 to 16 fF each). A threshold-voltage swap keeps each cell's
# footprint and pins (the flavours' abstracts differ in their implant
# layers alone), so the routed wires and their extraction still hold after
# it, and no routing follows. A trial on T11's ECO database swapped 34
# cells to +10.4 ps at SS, hold at FF unchanged (+1.9 ps). The swaps are
# found in a session of their own (flow/top/swap.tcl) and made here on a
# bare copy of the database, so that the detailed wires stay.
exec openroad -no_init -no_splash -exit -threads [ord::thread_count] \
  -log $build/logs/6_final_swap.log flow/top/swap.tcl >@ stdout 2>@ stderr
set bare [odb::dbDatabase_create]
odb::read_db $bare $build/6_5_slew.odb
set bare_block [[$bare getChip] getBlock]
set swaps [open $build/6_5_slew.swaps.txt]
set count 0
foreach line [split [read $swaps] "\n"] {
  if {[string trim $line] eq ""} continue
  set cut [string last " " [string trim $line]]
  set name [string range [string trim $line] 0 [expr {$cut - 1}]]
  set master_name [string range [string trim $line] [expr {$cut + 1}] end]
  set inst [$bare_block findInst $name]
  set master [$bare findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "finish: cannot swap $name to $master_name"
  }
  incr count
}
close $swaps
odb::write_db $bare $build/6_5_slew.swapped.odb
odb::dbDatabase_destroy $bare
puts "finish: $count threshold-voltage swaps"

read_db $build/6_5_slew.swapped.odb
read_corner_libs
set_flow_rc
set report $build/reports/6_final

# fill and supplies
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

rename_shadowed_nets

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# extraction, one rule set for both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
# The constraints follow the parasitics, as in sign-off, so that the port
# budgets refer to the same register (flow/top/eco.tcl).
set ::clock_tree_built 1
read_sdc constraints/stc_top.func.sdc
set_propagated_clock [all_clocks]

# timing at both corners
tee -file $report.slack.txt {report_worst_slack -max -digits 1}
tee -file $report.slack.txt -append {report_worst_slack -min -digits 1}
tee -file $report.slack.txt -append {report_tns -digits 1}
foreach corner {slow fast} {
  tee -quiet -file $report.timing.$corner.txt "report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1"
  tee -quiet -file $report.timing.$corner.txt -append "report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1"
  set summary [open $report.slack.txt a]
  foreach {check delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    puts $summary [format "%s %s %.1f ps" $corner $check [sta::time_sta_ui [$worst slack]]]
  }
  close $summary
}
tee -quiet -file $report.drv.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# clock insertion over both levels
# A tile's registers are taken as its clock pin plus the clock tree path of
# its view, at the corner's own view.
set clock [open $report.clock.txt w]
foreach {corner kit kind} {slow SS max fast FF min} {
  lassign [tile_internal_latency $kit] internal_low internal_high
  set top {}
  set tiles {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_${kind}_rise]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "stc_tile"} {
      lappend tiles $arrival
      regexp {u_tile_r(\d)_c(\d)} [get_full_name $pin] -> row column
      set tile_arrival($row,$column) $arrival
    } else {
      lappend top $arrival
    }
  }
  set top [lsort -real $top]
  set tiles [lsort -real $tiles]
  set earliest [expr {min([lindex $top 0], [lindex $tiles 0] + $internal_low)}]
  set latest [expr {max([lindex $top end], [lindex $tiles end] + $internal_high)}]
  set neighbours 0.0
  foreach {first second} {0,0 0,1 0,1 0,2 0,2 0,3 1,0 1,1 1,1 1,2 1,2 1,3 0,0 1,0 0,1 1,1 0,2 1,2 0,3 1,3} {
    set neighbours [expr {max($neighbours, abs($tile_arrival($first) - $tile_arrival($second)))}]
  }
  puts $clock [format "%s: top registers %.1f to %.1f ps (%d), tile clock pins %.1f to %.1f ps, tile registers %.1f to %.1f ps" \
    $corner [lindex $top 0] [lindex $top end] [llength $top] [lindex $tiles 0] [lindex $tiles end] \
    [expr {[lindex $tiles 0] + $internal_low}] [expr {[lindex $tiles end] + $internal_high}]]
  puts $clock [format "%s: insertion at most %.1f ps, skew over both levels %.1f ps, neighbouring tile pins within %.1f ps" \
    $corner $latest [expr {$latest - $earliest}] $neighbours]
}
close $clock
tee -file $report.clock.txt -append {report_clock_latency -include_internal_latency -digits 1}
tee -file $report.clock.txt -append {report_clock_skew -include_internal_latency -digits 1}

write_layout_svg $report.svg
