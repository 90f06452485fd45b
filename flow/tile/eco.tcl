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

# hold repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
# port buffers
# A port that meets logic directly gets a buffer just inside the edge, so
# that its load and drive do not depend on the logic behind it.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set inset [expr {1.5 * $dbu}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk" || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]] &&
        ![string match {SDFH*} [[[$iterm getInst] getMaster] getName]] &&
        ![string match {DLL*} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + $inset), [$die xMax] - $inset) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + $inset), [$die yMax] - $inset) / double($dbu)}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
    -buffer_name port_buffer_[$bterm getId]
}

unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.25
global_route -start_incremental
repair_timing -setup -hold -hold_margin 12 -setup_margin 5 -max_buffer_percent 60
detailed_placement
check_placement -verbose

# The router keeps a net's old wires, so every net on a new, moved or resized
# cell is stripped and routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $report.drc.rpt -verbose 1
check_antennas

write_db $build/6_3_eco.odb
