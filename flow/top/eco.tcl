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

# clock balance on extracted wires
# The clock tree stage pads gates and leaves on placement estimates. Routed,
# run T5's top registers spread from 479.3 to 570.5 ps at SS while the tile
# registers span 454.0 to 535.2, so the skew over both levels read 116.5 ps
# against 100; every group above 560 ps sat behind a clock gate with three
# pads. Each gate group and each ungated leaf is moved towards the middle of
# the tile registers' window by taking pads out or putting pads in, one pad
# being about one step of delay at SS. The tile rows are not padded: in a
# trial on T5 that moved the window 20 ps later, and with it the registers
# that the port budgets refer to, so setup into early top registers read
# -17.4 ps against +3.7 without.
source flow/top/clock_groups.tcl
cg_collect
lassign [cg_tile_window SS] window_low window_high
set step 28.0
set pad_cell BUFx4_ASAP7_75t_L
set target [expr {($window_low + $window_high) / 2.0}]
set plan [cg_plan $target $step]
set removals [dict get $plan removals]
set additions [dict get $plan additions]
set hoists [dict get $plan hoists]
set span [expr {max([dict get $plan latest], $window_high) - min([dict get $plan earliest], $window_low)}]
puts [format "clock balance: window %.1f to %.1f ps, target %.1f, %d pads out, %d pins padded, %d groups moved up, expected span %.1f" \
  $window_low $window_high $target [llength $removals] [llength $additions] [llength $hoists] $span]

# ECO round on the routed database
# The edits are made inside an incremental global route, so that only the
# nets they touch get new guides, and the repair reads extracted parasitics
# on every other net. Run T5 routed globally again from scratch before its
# repair, which then read global-route estimates, and its hold was 28 ps
# worse once routed.
proc net_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set snapshot [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]
    }]]
  }
  return $snapshot
}

# Routes again after a round of edits. The incremental global route gives new guides to the nets that changed and
# keeps every other guide. The detailed router routes each guide again even
# where a net kept its wires, which gave 980,852 violations in a trial on
# run T5, so every signal wire is removed and the block routed again on its
# guides.
proc route_again {report} {
  detailed_placement
  check_placement -verbose
  set after [net_snapshot]
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $::before $name] || [dict get $::before $name] ne [dict get $after $name]} {
      incr changed
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $changed nets changed"
  global_route -end_incremental -congestion_report_file $report.congestion.rpt
  detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1
}

# round one: the clock alone
# A moved group's new nets have no extracted parasitics, so a repair in the
# same round reads them without wires: in a first try of run T8, with groups
# moved up to three levels, setup repair then found 210 endpoints and had
# not finished after 20 minutes. The clock is edited and routed first, and
# the design is repaired in a second round on the wires of the first.
set ::before [net_snapshot]
global_route -start_incremental

foreach pad $removals {
  cg_remove_buffer $pad
}
# Run T6 kept eleven drain word-gate groups at 555 to 565 ps at SS with no
# pad left in front of them, which held the skew over both levels at 112.2 ps
# and the port register skew at 50.5 ps. Such a group is moved up the tree
# (cg_plan in flow/top/clock_groups.tcl).
foreach hoist $hoists {
  cg_hoist {*}$hoist
}
# Pads go in after the moves, because a group moved up past its target gets
# pads on its new net.
foreach addition $additions {
  lassign $addition iterm count
  lassign [cg_pin_location $iterm] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $pad_cell -load_pins [cg_sta_pin $iterm] -location [list $x $y] \
      -buffer_name clk_eco_pad -net_name clk_eco_pad_net
  }
}
route_again $report.clock

# round two: repair on the extracted wires of round one
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_3_eco.spef
}
tee -file $report.slack.txt -append {report_worst_slack -max -digits 1}
tee -file $report.slack.txt -append {report_worst_slack -min -digits 1}
tee -file $report.slack.txt -append {report_tns -min -digits 1}
cg_collect
cg_report $report.groups.txt
set ::before [net_snapshot]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
# Slew is repaired on the extracted wires: run T6, without this, left 18
# input pins over the 320 ps limit behind one BUFx10 with 66 loads.
repair_design -slew_margin 10 -cap_margin 10
# Buffer removal is barred, so that no port loses its buffer.
repair_timing -setup -setup_margin 0 -max_passes 30 -max_buffer_percent 10 -skip_buffer_removal
# The hold margin is 15 ps, because routing every net again after the repair
# moved hold by up to 13 ps: run T6 read -3.2 ps at FF with a 10 ps margin.
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ram clock buffers away from the ram's side
# The rows beside a ram reach their first M5 strap only some microns in. Run
# T7 read 14.1 mV of drop on VDD (2.01%) at clk_ram_5, the buffer beside a
# north ram's clock pin, 5 um from the ram's edge. Each ram's clock buffer
# that stands within 13 um of the ram's side is moved 13 um out from it.
# This comes after the repair: moved before it, the buffers' nets had no
# parasitics, the rams read early clocks, and setup repair found 210
# endpoints and had not finished after 20 minutes (first try of run T8).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match clk_ram_* [$inst getName]]} continue
  set ram ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set ram [$iterm getInst]
    }
  }
  if {$ram eq ""} continue
  set box [$ram getBBox]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set side [expr {13 * $dbu}]
  if {$x >= [$box xMax] && $x < [$box xMax] + $side} {
    set new_x [expr {[$box xMax] + $side}]
  } elseif {$x + $width <= [$box xMin] && $x + $width > [$box xMin] - $side} {
    set new_x [expr {[$box xMin] - $side - $width}]
  } else {
    continue
  }
  $inst setLocation $new_x $y
  puts [format "eco: %s moved to %.2f um, 13 um from its ram" [$inst getName] [expr {$new_x / double($dbu)}]]
}

route_again $report

tee -file $report.area.txt {report_design_area}
note_hold_buffers $report.area.txt
write_db $build/6_3_eco.odb
