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

# ECO round on the routed database
# The repair runs inside an incremental global route, so that it reads the
# extracted parasitics of every net it has not changed. Rebuilt from a fresh
# global route before its repair, the tile read setup -109.1 ps at SS once
# routed again: an HB4xp67 hold cell on act_out[12], whose new net the repair
# had seen without wires. The platform's dont-use list, which bars the HB
# delay cells, is kept, as at the top.
global_route -start_incremental
# The rebuilt tile's first pass of this stage left 32 input pins over the
# 320 ps slew limit behind one BUFx10 with 86 loads, setup at -3.5 ps on a
# res hop once routed again, and no port buffer on scan_in[2] (see below).
# Slew is repaired on the extracted wires, setup keeps a 10 ps margin, and
# buffers are never removed.
unset_case_analysis [get_ports {scan_en test_mode}]

# port buffers
# The scan stitch (flow/tile/scan.tcl) joins each chain's first SI pin to its
# scan_in port after buffer_ports has run, so a scan input has a buffer only
# where hold repair happened to put one. In runs R6 and R7, scan_in[2] drove
# its first flop directly from the placed database on, and sign-off's
# electrical check requires a buffer at every switching port. Every input
# port whose single load is not a buffer gets one here, beside the port.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} continue
  }
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name port_buffer -net_name port_buffer_net
  puts "port buffer on [$bterm getName]"
  incr port_buffers
}
puts "eco: $port_buffers port buffers added"

# high-fanout buffers (flow/tile/clock_gates.tcl)
source flow/tile/clock_gates.tcl
puts "eco: [clone_buffers 80] high-fanout buffers doubled"

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -max_passes 30 -max_buffer_percent 10 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
# The clock gates and the tree's buffers were set apart at the clock tree
# stage and are held there (flow/tile/clock_gates.tcl).
puts "eco: [hold_clock_cells] clock gates and tree buffers held"
detailed_placement
release_gates
# The gates were moved apart at the clock tree stage. Moving them here, on
# the routed database, was tried on R10's routed database: the incremental
# global route then ran for over 40 minutes on one thread, taking the
# non-default rules off the gated clock nets, and was stopped.
puts "eco: [stacked_gates] clock gate pairs stacked"
check_placement -verbose

# wires
# The detailed router routes every guide again, also where a net kept its
# wires, so every signal wire is removed and the block routed again on the
# guides that the incremental global route has kept or renewed.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report.congestion.rpt
# V1 keep-outs beside the clock gates' own pin cuts (flow/tile/clock_gates.tcl)
puts "eco: [add_via_keepouts] via keep-outs beside the clock gates' pin cuts"
detailed_route -output_drc $report.drc.rpt -drc_report_iter_step 5 -verbose 1
puts "eco: [remove_via_keepouts] via keep-outs removed"
check_antennas -report_file $report.antenna.txt

tee -file $report.area.txt {report_design_area}
write_db $build/6_3_eco.odb
