proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0
proc result {ok name detail} {
  puts [format "%-4s %-34s %s" $ok $name $detail]
  if {$ok ni {PASS INFO}} {
    incr ::failures
  }
}

proc finish {} {
  puts [expr {$::failures ? "clock_report: $::failures failed" : "clock_report: all passed"}]
  exit [expr {$::failures ? 1 : 0}]
}

set corner [setting CLOCK_CORNER SS]
set mode [setting CLOCK_MODE func]
set tile_netlist [setting CLOCK_TILE_NETLIST build/signoff/stc_tile/layout/final.v]
set top_netlist [setting CLOCK_TOP_NETLIST build/signoff/stc_top/layout/final.v]
set flat_spef [setting CLOCK_SPEF build/checks/flat_$corner.spef]
set sdc [setting CLOCK_SDC constraints/stc_top.$mode.sdc]
set dry_run [setting CLOCK_DRY_RUN 0]

set insertion_limit 595.0
set skew_limit 100.0
set neighbour_limit 30.0

if {$corner ni {SS FF} || $mode ni {func shift}} {
  result FAIL setting "corner $corner and mode $mode, expected SS or FF and func or shift"
  finish
}
set inputs [list $tile_netlist $top_netlist $sdc]
if {!$dry_run} {
  lappend inputs $flat_spef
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
source flow/common/platform.tcl
foreach library [liberty_files $corner] {
  read_liberty $library
}
foreach ram {fakeram7_256x256 fakeram_256x64 fakeram_256x128} {
  read_liberty $platform_dir/lib/NLDM/$ram.lib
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
      finish
    }
    lappend tiles $name
  }
}

# parasitics
proc read_parasitics {path args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider /
}
if {$dry_run} {
  result INFO parasitics "dry run, no parasitics"
} else {
  read_parasitics $flat_spef
  set ::clock_tree_built 1
}

read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which leaves every gated register without an arrival in shift mode. The
# clock network does not depend on the gate's inputs, so test_mode is freed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
sta::worst_slack_cmd max
puts "clocks at $corner in $mode, [expr {$dry_run ? "dry run on $tile_netlist and $top_netlist" : "extracted"}]"

# register clock pins
# Clock gates and rams are not sinks of the tree. Every arrival is the late
# one of the rising clock edge.
set latencies {}
set left_out 0
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || [string match fakeram* $cell]} {
    incr left_out
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e30} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock $clocks {
    dict lappend latencies [get_name $clock] [list $arrival [get_full_name $pin]]
  }
}
result [expr {[llength $unclocked] ? "FAIL" : "PASS"}] "$mode $corner clocked" \
  "[llength $unclocked] register clock pins without a clock[expr {[llength $unclocked] ? ", such as [lrange $unclocked 0 2]" : ""}], $left_out gate and ram pins left out"
if {![dict size $latencies]} {
  result FAIL "$mode $corner registers" "no register clock pin found"
  finish
}

# insertion delay and skew
dict for {clock entries} $latencies {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set tile_count 0
  foreach entry $entries {
    if {[string match u_tile_* [lindex $entry 1]]} {
      incr tile_count
    }
  }
  set detail [format "%.1f ps at %s (%d registers, %d in tiles)" $latest $latest_pin [llength $entries] $tile_count]
  if {$corner eq "SS"} {
    result [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}] "$mode $corner $clock insertion" "$detail, limit $insertion_limit"
  } else {
    result INFO "$mode $corner $clock insertion" $detail
  }
  set skew [expr {$latest - $earliest}]
  result [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] "$mode $corner $clock skew" \
    [format "%.1f ps, earliest %.1f ps at %s, limit %.0f" $skew $earliest $earliest_pin $skew_limit]
}

# tile clock pins
# A tile's clock pin is hierarchical, so its arrival is taken at the first
# cells inside the tile on that net.
set tile_arrival {}
foreach tile $tiles {
  set arrival ""
  foreach pin [get_pins -quiet -of_objects [get_nets $tile/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && ($arrival eq "" || $value > $arrival)} {
      set arrival $value
    }
  }
  if {$arrival eq ""} {
    result FAIL "$mode $corner $tile clk" "no clock arrival inside the tile"
    continue
  }
  dict set tile_arrival $tile $arrival
  result INFO "$mode $corner $tile clk" [format "%.1f ps" $arrival]
}

set pairs {}
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 3} {incr column} {
    lappend pairs u_tile_r${row}_c${column} u_tile_r${row}_c[expr {$column + 1}]
  }
}
for {set column 0} {$column < 4} {incr column} {
  lappend pairs u_tile_r0_c$column u_tile_r1_c$column
}
foreach {first second} $pairs {
  if {![dict exists $tile_arrival $first] || ![dict exists $tile_arrival $second]} continue
  set skew [expr {abs([dict get $tile_arrival $first] - [dict get $tile_arrival $second])}]
  result [expr {$skew <= $neighbour_limit ? "PASS" : "FAIL"}] "$mode $corner $first/$second" \
    [format "%.1f ps, limit %.0f" $skew $neighbour_limit]
}

# clock-path slew
# Judged only where the constraints set a clock-path limit, and then at every
# pin of the clock network.
set slew_limit ""
set channel [open $sdc]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    foreach word [lrange $line 1 end] {
      if {[string is double -strict $word] && ($slew_limit eq "" || $word < $slew_limit)} {
        set slew_limit $word
      }
    }
  }
}
close $channel
if {$slew_limit eq ""} {
  result INFO "$mode $corner clock slew" "the constraints set no clock-path limit"
} else {
  set worst 0.0
  set worst_pin ""
  set checked 0
  set over 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    incr checked
    if {$slew > $slew_limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  result [expr {$checked && !$over ? "PASS" : "FAIL"}] "$mode $corner clock slew" \
    [format "%d of %d clock pins over %.1f ps, worst %.1f ps at %s" $over $checked $slew_limit $worst $worst_pin]
}
finish
