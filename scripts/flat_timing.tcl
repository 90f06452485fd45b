proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0
proc result {ok name detail} {
  puts [format "%-4s %-36s %s" $ok $name $detail]
  if {$ok ni {PASS INFO}} {
    incr ::failures
  }
}

proc finish {} {
  puts [expr {$::failures ? "flat_timing: $::failures failed" : "flat_timing: all passed"}]
  exit [expr {$::failures ? 1 : 0}]
}

set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set tile_netlist [setting FLAT_TILE_NETLIST build/signoff/stc_tile/layout/final.v]
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/stc_top/layout/final.v]
set flat_spef [setting FLAT_SPEF build/checks/flat_$corner.spef]
set sdc [setting FLAT_SDC constraints/stc_top.$mode.sdc]
set dry_run [setting FLAT_DRY_RUN 0]
# The reference pass times the top alone, on the tile's view and the top's
# own parasitics, as sign-off does, and writes the register that each port
# clock's budgets count from; the flat pass reads them (see the port budgets
# in the top's SDC).
set pass [setting FLAT_PASS flat]
set reference [setting FLAT_REFERENCE build/checks/flat_reference_${corner}_$mode.txt]
set tile_library [setting FLAT_TILE_LIB build/tile/views/stc_tile_$corner.lib]
set top_spef [setting FLAT_TOP_SPEF build/signoff/stc_top/parasitics/$corner.spef]

if {$corner ni {SS FF} || $mode ni {func shift}} {
  result FAIL setting "corner $corner and mode $mode, expected SS or FF and func or shift"
  finish
}
if {$pass ni {reference flat} || ($pass eq "reference" && $dry_run)} {
  result FAIL setting "pass $pass with dry run $dry_run, expected a reference or a flat pass, and no dry run for a reference"
  finish
}
if {$pass eq "reference"} {
  set inputs [list $tile_library $top_netlist $sdc $top_spef]
} else {
  set inputs [list $tile_netlist $top_netlist $sdc]
  if {!$dry_run} {
    lappend inputs $flat_spef $reference
  }
}
foreach path $inputs {
  if {![file readable $path]} {
    result FAIL input "$path not found"
  }
}
if {$::failures} {
  finish
}

# libraries of one corner
# The rams have a typical view alone, which serves both corners.
source flow/common/platform.tcl
foreach library [liberty_files $corner] {
  read_liberty $library
}
foreach ram {fakeram7_256x256 fakeram_256x64 fakeram_256x128} {
  read_liberty $platform_dir/lib/NLDM/$ram.lib
}

# the reference pass: the top alone, with the tiles as macros
if {$pass eq "reference"} {
  read_liberty $tile_library
  read_verilog $top_netlist
  if {![link_design stc_top]} {
    result FAIL link "stc_top did not link"
    finish
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $top_spef] 1]
  sta::set_path_divider $divider
  read_spef $top_spef
  sta::set_path_divider /
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set out [open $reference w]
  foreach clock {clk fclk} {
    set found [at_mean_arrival $clock]
    set at [lsearch $found -reference_pin]
    if {$at < 0} {
      result FAIL reference "no reference register for $clock"
      continue
    }
    set pin [get_full_name [lindex $found $at+1]]
    puts $out "$clock $pin"
    result INFO reference "$clock budgets count from $pin"
  }
  close $out
  if {$::failures} {
    file delete $reference
  }
  finish
}

# both levels, linked flat
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design stc_top]} {
  result FAIL link "stc_top did not link"
  finish
}

set tiles {}
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set name u_tile_r${row}_c${column}
    if {[get_cells -quiet $name] eq "" || [get_property [get_cells $name] ref_name] ne "stc_tile"} {
      result FAIL link "$name is not an stc_tile"
    }
    lappend tiles $name
  }
}
if {$::failures} {
  finish
}

# parasitics
# The tiles' nets are joined to the top's in one SPEF, because OpenSTA keeps
# only one file's parasitics for a net that crosses a tile pin.
proc read_parasitics {path args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider /
}
if {$dry_run} {
  result INFO parasitics "dry run, no parasitics and ideal clocks"
} else {
  read_parasitics $flat_spef
  set ::clock_tree_built 1
  # the registers that the port budgets count from, from the reference pass
  set lines [split [string trim [read [open $reference]]] "\n"]
  foreach line $lines {
    if {![regexp {^(clk|fclk) (\S+)$} $line -> clock pin] || [llength [get_pins -quiet $pin]] != 1} {
      result FAIL reference "cannot use '$line' from $reference"
      continue
    }
    set ::flat_port_reference($clock) $pin
    result INFO reference "$clock budgets count from $pin"
  }
  if {[array size ::flat_port_reference] != 2} {
    result FAIL reference "$reference names [array size ::flat_port_reference] of the clocks clk and fclk"
  }
  if {$::failures} {
    finish
  }
}

# constraints of the mode
read_sdc $sdc
if {!$dry_run} {
  set_propagated_clock [all_clocks]
}

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so in shift mode every register behind a gate would drop out untimed, the
# first registers of two chains in each tile among them. test_mode is freed,
# and the run fails if it reaches any cell but a buffer or a clock gate.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  set gates 0
  set others {}
  foreach cell [get_fanout -from [get_ports test_mode] -only_cells -flat -trace_arcs all] {
    set master [get_property $cell ref_name]
    if {$master eq "stc_top"} {
      continue
    } elseif {[string match ICG* $master]} {
      incr gates
    } elseif {![regexp {^(BUF|HB)} $master]} {
      lappend others "[get_full_name $cell] ($master)"
    }
  }
  if {[llength $others]} {
    result FAIL test_mode "reaches [llength $others] cells besides clock gates, first [lindex $others 0]"
  } else {
    result INFO test_mode "reaches $gates clock gates through buffers alone"
  }
}

# path groups
# One wire edge cannot pass two -through points, so a group names the pins on
# one side of its hop and the far end is checked from the path found. Every
# receiving pin named here is driven from exactly one side. A group lists the
# checks that must find a path, and the others report a missing path as INFO.
set groups {}
proc group {name pins from to needs} {
  regsub -all {u_tile_r\d_c\d} $name tile kind
  lappend ::groups $name $kind $pins $from $to $needs
}

# The functional SDC takes setup off the scan hops, which shift times.
set data_needs {setup hold}
set scan_needs [expr {$mode eq "shift" ? {setup hold} : {hold}}]

for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 3} {incr column} {
    set west u_tile_r${row}_c${column}
    set east u_tile_r${row}_c[expr {$column + 1}]
    group "$west>$east act" "$east/act_in* $east/act_ctl_in*" $west $east $data_needs
    group "$west>$east res" "$east/res_in*" $west $east $data_needs
    group "$west>$east pos" "$east/pos_in*" $west $east $data_needs
    group "$west>$east scan" "$east/scan_in*" $west $east $scan_needs
  }
}
for {set column 0} {$column < 4} {incr column} {
  set north u_tile_r0_c$column
  set south u_tile_r1_c$column
  group "$north>$south wgt" "$south/wgt_in* $south/wgt_vld_in" $north $south $data_needs
}

# The west column's res_in and pos_in are tied in the top.
foreach tile $tiles {
  group "top>$tile rst_n" "$tile/rst_n" top $tile $data_needs
  group "$tile>top credit" "$tile/credit" $tile top $data_needs
}
for {set row 0} {$row < 2} {incr row} {
  set west u_tile_r${row}_c0
  set east u_tile_r${row}_c3
  group "top>$west act" "$west/act_in* $west/act_ctl_in*" top $west $data_needs
  group "top>$west res" "$west/res_in*" top $west {}
  group "top>$west pos" "$west/pos_in*" top $west {}
  group "top>$west scan" "$west/scan_in*" top $west {setup hold}
  group "$east>top res" "$east/res_out*" $east top $data_needs
  group "$east>top scan" "$east/scan_out*" $east top $scan_needs
}
for {set column 0} {$column < 4} {incr column} {
  set north u_tile_r0_c$column
  group "top>$north wgt" "$north/wgt_in* $north/wgt_vld_in" top $north $data_needs
}

proc side_of {pin} {
  if {[regexp {^(u_tile_r\d_c\d)/} $pin -> tile]} {
    return $tile
  }
  return top
}

# worst slack of each kind of group
set kinds {}
proc keep_worst {kind check slack where} {
  set key $kind,$check
  if {[dict exists $::kinds $key] && [lindex [dict get $::kinds $key] 0] <= $slack} {
    return
  }
  dict set ::kinds $key [list $slack $where]
}

proc worst_line {kind} {
  set line [format "worst %-22s" $kind]
  foreach check {setup hold} {
    if {[dict exists $::kinds $kind,$check]} {
      lassign [dict get $::kinds $kind,$check] slack where
      append line [format "  %s %8.1f ps %-28s" $check $slack $where]
    } else {
      append line [format "  %s %8s    %-28s" $check none ""]
    }
  }
  puts [string trimright $line]
}

# worst setup and hold path of each group
puts "flat timing at $corner in $mode mode, [expr {$dry_run ? "dry run on $tile_netlist and $top_netlist" : "extracted"}]"
foreach {name kind pins from to needs} $groups {
  set found [get_pins -quiet $pins]
  if {$found eq ""} {
    result FAIL $name "no pins match $pins"
    continue
  }

  foreach {check delay} {setup max hold min} {
    set required [expr {$check in $needs}]
    set ends [find_timing_paths -through $found -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      result [expr {$required ? "FAIL" : "INFO"}] "$name $check" "no constrained path"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    if {[side_of $start] ne $from || [side_of $stop] ne $to} {
      result FAIL "$name $check" "worst path runs $start -> $stop"
      continue
    }
    keep_worst $kind $check $slack [lindex $name 0]
    result [expr {$slack >= 0 ? "PASS" : "FAIL"}] "$name $check" [format "%8.1f ps  %s -> %s" $slack $start $stop]
  }

  # Shift must time every chain across its hop, not only the worst of the
  # group, so each scan pin is asked for a path of its own.
  if {$mode eq "shift" && [string match "* scan" $name]} {
    foreach {check delay} {setup max hold min} {
      set missing {}
      foreach pin $found {
        if {![llength [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]]} {
          lappend missing [get_full_name $pin]
        }
      }
      if {[llength $missing]} {
        result FAIL "$name $check" "no constrained path through $missing"
      } else {
        result PASS "$name $check" "[llength $found] pins, each on a constrained path"
      }
    }
  }
}

# every path of the mode
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    result FAIL "all paths $check" "no constrained path"
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start [get_full_name [get_property $end startpoint]]
  set stop [get_full_name [get_property $end endpoint]]
  keep_worst "all paths" $check $slack [side_of $start]>[side_of $stop]
  result [expr {$slack >= 0 ? "PASS" : "FAIL"}] "all paths $check" [format "%8.1f ps  %s -> %s" $slack $start $stop]
}

# summary by kind
foreach kind [lsort -unique [concat [lmap {name kind pins from to needs} $groups {set kind}] [list "all paths"]]] {
  worst_line $kind
}
finish
