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

read_db $build/6_5_slew.odb
read_corner_libs
set_flow_rc
set_dont_use $dont_use_cells
set report $build/reports/6_final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_5_slew.final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_5_slew.final.spef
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
# Pin swaps are barred: they move nets between pins, which the routed wires
# do not follow, and finish.tcl makes master swaps only. In trial C3 the
# resizer's two pin swaps took the worst setup from -17.7 to -3.9 ps in this
# session, and the finish stage read -17.7 ps without them.
#
# The resizer's last phase also sizes cells (two sized up in trial C3b);
# a size changes the footprint, which routed wires do not follow, so every
# change of master that is not a threshold-voltage swap is put back.
proc same_cell {a b} {
  return [expr {[string map {_SL "" _L "" _R ""} $a] eq [string map {_SL "" _L "" _R ""} $b]}]
}
proc vt_repair {report} {
  repair_timing -setup -sequence vt_swap -skip_pin_swap -setup_margin 10 -max_passes 50
  set undone 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} continue
    set was [dict get $::before $name]
    if {[[$inst getMaster] getName] ne $was && ![same_cell [[$inst getMaster] getName] $was]} {
      $inst swapMaster [[ord::get_db] findMaster $was]
      incr undone
    }
  }
  set out [open $report a]
  puts $out "threshold-voltage repair: $undone other master changes put back"
  close $out
}
vt_repair $report.swap.txt
tee -file $report.swap.txt -append {report_worst_slack -max -digits 1}
tee -file $report.swap.txt -append {report_worst_slack -min -digits 1}

# Useful skew by threshold voltage on the clock tree. Where setup still
# misses after the data cells' swaps, every cell on the path may already be
# SLVT (trial C3: wgt_valid into the sequencer's wgt_ready_reg and
# wgt_word registers, -17.7 ps at SS, their clock 30 ps before the port
# registers' mean). The clock buffer that drives such a register (or, if
# that one has no slower flavour, the buffer before it) is then swapped to
# the next slower flavour, which delays its registers without a new
# footprint, so that no wire changes. A hold miss gets the opposite swap,
# to the next faster flavour, and after those the launching register's
# buffer goes to the next slower flavour. A swap is kept only if it improves the miss
# that it was made for (setup: the total negative slack; hold: the worst
# slack), the other check stays at or above its value before the step or
# at 0 ps for setup and 3 ps for hold (func and shift paths, both corners),
# the worst setup slack gets no worse, no clock pin below the buffer reads
# more than 55 ps of slew at SS (sign-off's clock limit is 60 ps at TT), and the
# port registers' farthest distance from their mean, by the flow's measure,
# stays within 40 ps or does not grow. That measure takes late arrivals
# with the SS derate and read 36.8 ps on trial C3b's database, where
# sign-off read 30.1 ps against its bound of 44.45 ps; a first limit of
# 35 ps refused a swap that took setup from -17.9 to -5.9 ps there for
# 0.2 ps more.
proc next_flavour {master_name direction} {
  if {![regexp {^(.*_ASAP7_75t)_(SL|L|R)$} $master_name -> base flavour]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $flavour] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name ${base}_[lindex $order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the worst slew at SS over the clock pins that an instance's output
# reaches through buffers and inverters (the pins that sign-off's clock
# slew limit reads)
proc load_slew {inst {depth 0}} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      if {[regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]] && $depth < 6} {
        set worst [expr {max($worst, [load_slew [$load getInst] [expr {$depth + 1}]])}]
        continue
      }
      set name [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pin] != 1} {
        error "swap: no timing pin for $name"
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# The clock buffer that drives a register's or an SRAM's clock pin, or the
# one before it where that one has no flavour further in the direction;
# NULL if neither has.
proc clock_candidate {inst direction} {
  # A register's clock pin is CLK; an SRAM's is clk. Run T18 ended the
  # ECO with hold at -10.6 ps at FF into a weight RAM's write data, and
  # the step had no candidate for it while it read CLK alone.
  set clock_pin "NULL"
  foreach name {CLK clk} {
    set clock_pin [$inst findITerm $name]
    if {$clock_pin ne "NULL"} break
  }
  if {$clock_pin eq "NULL"} {
    return NULL
  }
  set driver [net_driver [$clock_pin getNet]]
  for {set level 0} {$level < 2 && $driver ne "NULL"} {incr level} {
    set master [[$driver getMaster] getName]
    if {![regexp {^BUF} $master]} break
    if {[next_flavour $master $direction] ne ""} {
      return $driver
    }
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return NULL
}

# Clock buffers that may move the capture register of a miss, each with the
# direction of its swap: for setup, the capture clock later; for hold, the
# capture clock earlier and then the launch clock later. In T18 the hold
# miss into the RAM came from its launch side: the slew fix had split the
# launching registers' leaf (clkbuf_leaf_7_clk_north_east_net_regs_split),
# which made their clock earlier, after the last hold repair.
proc skew_candidates {check direction} {
  set capture {}
  set launch {}
  foreach path [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] -slack_max 0 \
      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      set driver [clock_candidate [sta::sta_to_db_inst [get_cells -of_objects $pin]] $direction]
      if {$driver ne "NULL" && $driver ni $capture} {
        lappend capture $driver
      }
    }
    if {$check eq "hold"} {
      set start [get_property $path startpoint]
      if {![get_property $start is_port]} {
        set opposite [expr {$direction eq "faster" ? "slower" : "faster"}]
        set driver [clock_candidate [sta::sta_to_db_inst [get_cells -of_objects $start]] $opposite]
        if {$driver ne "NULL" && $driver ni $launch && $driver ni $capture} {
          lappend launch $driver
        }
      }
    }
  }
  set candidates {}
  foreach driver $capture {
    lappend candidates [list $driver $direction]
  }
  foreach driver $launch {
    lappend candidates [list $driver [expr {$direction eq "faster" ? "slower" : "faster"}]]
  }
  return $candidates
}

proc skew_state {} {
  return [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    [lindex [port_register_skew $::port_names] 1]]
}

# one step of swaps for the misses of one check; returns the swaps kept
proc skew_step {check summary} {
  lassign [skew_state] wns tns whs port_far
  set direction [expr {$check eq "setup" ? "slower" : "faster"}]
  set setup_floor [expr {min($wns, 0.0)}]
  set hold_floor [expr {min($whs, 3.0)}]
  puts $summary [format "clock skew step (%s): before, setup %.1f ps (total %.1f), hold %.1f ps, port registers %.1f ps from their mean" \
    $check $wns $tns $whs $port_far]
  set kept 0
  set refused [dict create]
  for {set pass 1} {$pass <= 6 && ($check eq "setup" ? $wns < 0 : $whs < 0)} {incr pass} {
    set tried 0
    foreach candidate [skew_candidates $check $direction] {
      lassign $candidate inst way
      if {[dict exists $refused [$inst getName]]} continue
      incr tried
      set was [[$inst getMaster] getName]
      set to [next_flavour $was $way]
      $inst swapMaster [[ord::get_db] findMaster $to]
      lassign [skew_state] wns2 tns2 whs2 port_far2
      set slew [load_slew $inst]
      if {$check eq "setup"} {
        set better [expr {$tns2 > $tns + 0.05 && $wns2 >= $wns - 0.05 && $whs2 >= $hold_floor}]
      } else {
        set better [expr {$whs2 > $whs + 0.05 && $wns2 >= $setup_floor && $tns2 >= $tns - 0.05}]
      }
      set ok [expr {$better && $slew <= 55.0 && ($port_far2 <= 40.0 || $port_far2 <= $port_far + 0.05)}]
      puts $summary [format "  pass %d: %s %s -> %s: setup %.1f (total %.1f), hold %.1f, slew %.1f, port registers %.1f: %s" \
        $pass [string map {\\ {}} [$inst getName]] $was $to $wns2 $tns2 $whs2 $slew $port_far2 [expr {$ok ? "kept" : "refused"}]]
      if {$ok} {
        incr kept
        lassign [list $wns2 $tns2 $whs2 $port_far2] wns tns whs port_far
      } else {
        $inst swapMaster [[ord::get_db] findMaster $was]
        dict set refused [$inst getName] 1
      }
    }
    if {$tried == 0} break
  }
  puts $summary [format "clock skew step (%s): %d clock buffers swapped; setup %.1f ps (total %.1f), hold %.1f ps, port registers %.1f ps from their mean" \
    $check $kept $wns $tns $whs $port_far]
  return $kept
}

# Hold by threshold voltage on the data path. Where hold still misses after
# the clock step, the cells of the paths under the target (the launching
# register and every cell after it, not the SRAMs) go one flavour slower,
# one at a time. A swap is kept if it lowers the hold shortfall, the sum
# over endpoints of what each lacks to the target, with the worst hold, the
# worst setup (or 0 ps) and the total negative setup slack no worse. The
# worst slack alone refused every swap where several endpoints shared it.
# In trial F3 on T18's ECO database the clock step took a RAM's write-data
# hold from -10.6 to -0.9 ps, with the hold buffers on that path already
# RVT.
set hold_target 2.0

proc hold_paths {} {
  return [find_timing_paths -path_delay min -slack_max $::hold_target \
    -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
}

proc hold_shortfall {} {
  set sum 0.0
  foreach path [hold_paths] {
    set sum [expr {$sum + $::hold_target - [sta::time_sta_ui [$path slack]]}]
  }
  return $sum
}

proc hold_data_step {summary} {
  lassign [skew_state] wns tns whs port_far
  set setup_floor [expr {min($wns, 0.0)}]
  set shortfall [hold_shortfall]
  puts $summary [format "hold data step: before, setup %.1f ps (total %.1f), hold %.1f ps, shortfall %.1f ps to %.1f ps" \
    $wns $tns $whs $shortfall $::hold_target]
  set kept 0
  set refused [dict create]
  for {set pass 1} {$pass <= 4 && $shortfall > 0} {incr pass} {
    set cells {}
    foreach path [hold_paths] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock] || $inst in $cells} continue
        if {[dict exists $refused [$inst getName]]} continue
        lappend cells $inst
      }
    }
    if {[llength $cells] == 0} break
    foreach inst $cells {
      set was [[$inst getMaster] getName]
      set to [next_flavour $was slower]
      if {$to eq ""} {
        dict set refused [$inst getName] 1
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $to]
      lassign [skew_state] wns2 tns2 whs2 port_far2
      set shortfall2 [hold_shortfall]
      set ok [expr {$shortfall2 < $shortfall - 0.05 && $whs2 >= $whs - 0.05 && $wns2 >= $setup_floor && $tns2 >= $tns - 0.05}]
      puts $summary [format "  pass %d: %s %s -> %s: setup %.1f (total %.1f), hold %.1f, shortfall %.1f: %s" \
        $pass [string map {\\ {}} [$inst getName]] $was $to $wns2 $tns2 $whs2 $shortfall2 [expr {$ok ? "kept" : "refused"}]]
      if {$ok} {
        incr kept
        lassign [list $wns2 $tns2 $whs2 $shortfall2] wns tns whs shortfall
      } else {
        $inst swapMaster [[ord::get_db] findMaster $was]
        dict set refused [$inst getName] 1
      }
      if {$shortfall <= 0} break
    }
  }
  puts $summary [format "hold data step: %d cells swapped; setup %.1f ps (total %.1f), hold %.1f ps, shortfall %.1f ps" \
    $kept $wns $tns $whs $shortfall]
  return $kept
}

# the worst slew at SS over a net's pins
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      error "swap: no timing pin for $name"
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Slew by threshold voltage. A pin above 290 ps at SS (sign-off's limit is
# 320 ps) gets its driver one flavour faster, which keeps every wire. A
# swap is kept if the pin's slew falls, with setup and hold held as in the
# hold data step. The slew round before this stage works to 256 ps, but its
# own route moves long nets again.
proc slew_step {summary} {
  lassign [skew_state] wns tns whs port_far
  set setup_floor [expr {min($wns, 0.0)}]
  set hold_floor [expr {min($whs, $::hold_target)}]
  set block [ord::get_db_block]
  lassign [slew_pins 290 $::report.slew_step.txt] drivers loads
  set names [dict keys $drivers]
  dict for {net_name items} $loads {
    set driver [[$block findNet $net_name] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getName] ni $names} {
      lappend names [[$driver getInst] getName]
    }
  }
  set kept 0
  foreach name $names {
    set inst [$block findInst $name]
    set output [$inst getFirstOutput]
    set before_slew [net_slew [$output getNet]]
    set was [[$inst getMaster] getName]
    set to [next_flavour $was faster]
    if {$to eq ""} {
      puts $summary [format "  slew: %s %s has no faster flavour (%.1f ps)" $name $was $before_slew]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $to]
    set after_slew [net_slew [$output getNet]]
    lassign [skew_state] wns2 tns2 whs2 port_far2
    set ok [expr {$after_slew < $before_slew && $whs2 >= $hold_floor && $wns2 >= $setup_floor && $tns2 >= $tns - 0.05}]
    puts $summary [format "  slew: %s %s -> %s: %.1f to %.1f ps, setup %.1f, hold %.1f: %s" \
      $name $was $to $before_slew $after_slew $wns2 $whs2 [expr {$ok ? "kept" : "refused"}]]
    if {$ok} {
      incr kept
      lassign [list $wns2 $tns2 $whs2] wns tns whs
    } else {
      $inst swapMaster [[ord::get_db] findMaster $was]
    }
  }
  puts $summary "slew step: [llength $names] drivers, $kept swapped"
  return $kept
}

source flow/top/port_registers.tcl
set port_names [port_register_names]
unset_case_analysis [get_ports {scan_en test_mode}]
set summary [open $report.swap.txt a]
set kept [skew_step hold $summary]
incr kept [hold_data_step $summary]
incr kept [skew_step setup $summary]
close $summary
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$kept > 0} {
  vt_repair $report.swap.txt
}
unset_case_analysis [get_ports {scan_en test_mode}]
set summary [open $report.swap.txt a]
slew_step $summary
close $summary
set_case_analysis 0 [get_ports {scan_en test_mode}]
tee -file $report.swap.txt -append {report_worst_slack -max -digits 1}
tee -file $report.swap.txt -append {report_worst_slack -min -digits 1}

set out [open $build/6_5_slew.swaps.txt w]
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
