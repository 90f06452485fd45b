proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0
proc result {ok name detail} {
  puts [format "%-4s %-28s %s" $ok $name $detail]
  if {$ok ni {PASS INFO}} {
    incr ::failures
  }
}

proc finish {} {
  puts [expr {$::failures ? "model_check: $::failures failed" : "model_check: all passed"}]
  exit [expr {$::failures ? 1 : 0}]
}

set corner [setting MODEL_CORNER SS]
set view [setting MODEL_VIEW hier]
set tile_library [setting MODEL_TILE_LIB build/tile/views/stc_tile_$corner.lib]
set tile_netlist [setting MODEL_TILE_NETLIST build/signoff/stc_tile/layout/final.v]
set top_netlist [setting MODEL_TOP_NETLIST build/signoff/stc_top/layout/final.v]
set top_spef [setting MODEL_TOP_SPEF build/signoff/stc_top/parasitics/$corner.spef]
set flat_spef [setting MODEL_FLAT_SPEF build/checks/flat_$corner.spef]
set sdc [setting MODEL_SDC constraints/stc_top.func.sdc]
set table [setting MODEL_TABLE build/checks/model_hier_$corner.txt]
set hold_bound [setting MODEL_HOLD_BOUND 10]

if {$corner ni {SS FF}} {
  result FAIL corner "$corner is neither SS nor FF"
  finish
}
if {$view ni {hier flat}} {
  result FAIL view "$view is neither hier nor flat"
  finish
}
if {![string is double -strict $hold_bound] || $hold_bound < 0} {
  result FAIL bound "hold bound '$hold_bound' is not a number of ps"
  finish
}
if {$view eq "hier"} {
  set inputs [list $tile_library $top_netlist $top_spef $sdc]
} else {
  set inputs [list $tile_netlist $top_netlist $flat_spef $sdc $table]
}
foreach path $inputs {
  if {![file readable $path]} {
    result FAIL input "$path not found"
  }
}
if {$::failures} {
  finish
}

# The flat run times the paths that the hierarchical run of its corner found.
if {$view eq "flat"} {
  set handle [open $table]
  set header [gets $handle]
  set rows {}
  while {[gets $handle line] >= 0} {
    lappend rows $line
  }
  close $handle
  if {[lindex $header 0] ne "corner" || [lindex $header 1] ne $corner} {
    result FAIL table "$table is not of corner $corner: $header"
    finish
  }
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

# The hierarchical run takes the tile from its timing view, the flat run from
# its netlist. Both never meet in one session, because the link would have
# to choose between a library cell and a module of the same name.
if {$view eq "hier"} {
  read_liberty $tile_library
} else {
  read_verilog $tile_netlist
}
read_verilog $top_netlist
if {![link_design stc_top]} {
  result FAIL link "stc_top did not link"
  finish
}

set tiles {}
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set name u_tile_r${row}_c${column}
    set cell [get_cells -quiet $name]
    if {$cell eq "" || [get_property $cell ref_name] ne "stc_tile"} {
      result FAIL link "$name is not an stc_tile"
    } elseif {[get_property $cell is_hierarchical] != ($view eq "flat")} {
      result FAIL link "$name is [expr {$view eq "flat" ? "a library cell" : "a module"}] in the $view run"
    }
    lappend tiles $name
  }
}
if {$view eq "hier" && [get_lib_cells -quiet */stc_tile] eq ""} {
  result FAIL link "$tile_library holds no stc_tile, so the tiles are black boxes"
}
if {$::failures} {
  finish
}

# parasitics
# The flat view reads the joined SPEF of the flat timing check.
proc read_parasitics {path args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider /
}
if {$view eq "flat"} {
  read_parasitics $flat_spef
} else {
  read_parasitics $top_spef
}
set ::clock_tree_built 1

read_sdc $sdc
set_propagated_clock [all_clocks]

# paths
# Each path is the worst through one set of tile pins. The hierarchical run
# names the tile pin that its worst path crosses, and the flat run times
# through that same pin, so both slacks belong to one connection.
set groups {}
set west_inputs {}
set east_inputs {}
set north_inputs {}
set south_inputs {}
set credits {}
set resets {}
set results {}
for {set row 0} {$row < 2} {incr row} {
  lappend west_inputs u_tile_r${row}_c0/act_in* u_tile_r${row}_c0/act_ctl_in*
  lappend results u_tile_r${row}_c3/res_out*
  for {set column 1} {$column < 4} {incr column} {
    lappend east_inputs u_tile_r${row}_c${column}/act_in* u_tile_r${row}_c${column}/act_ctl_in*
  }
}
for {set column 0} {$column < 4} {incr column} {
  lappend north_inputs u_tile_r0_c$column/wgt_in* u_tile_r0_c$column/wgt_vld_in
  lappend south_inputs u_tile_r1_c$column/wgt_in* u_tile_r1_c$column/wgt_vld_in
}
set tile_results {}
for {set row 0} {$row < 2} {incr row} {
  for {set column 1} {$column < 4} {incr column} {
    lappend tile_results u_tile_r${row}_c${column}/res_in*
  }
}
foreach tile $tiles {
  lappend credits $tile/credit
  lappend resets $tile/rst_n
}
lappend groups \
  "top>tile rst_n" $resets top tile \
  "top>tile act" $west_inputs top tile \
  "top>tile wgt" $north_inputs top tile \
  "tile>tile act" $east_inputs tile tile \
  "tile>tile res" $tile_results tile tile \
  "tile>tile wgt" $south_inputs tile tile \
  "tile>top res" $results tile top \
  "tile>top credit" $credits tile top

proc side_of {pin} {
  return [expr {[regexp {^u_tile_r\d_c\d/} $pin] ? "tile" : "top"}]
}

proc worst_path {pins delay} {
  return [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
}

# Start and end must lie on the sides that the group names, or the path
# found is not the one meant.
proc path_ends {end from to label} {
  set start [get_full_name [get_property $end startpoint]]
  set stop [get_full_name [get_property $end endpoint]]
  if {[side_of $start] ne $from || [side_of $stop] ne $to} {
    result FAIL $label "worst path runs $start -> $stop"
    return {}
  }
  return [list $start $stop]
}

puts "model check at $corner, $view run"

if {$view eq "hier"} {
  set rows {}
  foreach {name patterns from to} $groups {
    set pins [get_pins -quiet $patterns]
    if {$pins eq ""} {
      result FAIL $name "no pins match $patterns"
      continue
    }
    set names [lmap pin $pins {get_full_name $pin}]
    foreach {check delay} {setup max hold min} {
      set label "$name $check"
      set end [worst_path $pins $delay]
      if {$end eq ""} {
        result FAIL $label "no constrained path"
        continue
      }
      set ends [path_ends $end $from $to $label]
      if {$ends eq ""} {
        continue
      }
      set crossing {}
      foreach point [get_property $end points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin in $names} {
          set crossing $pin
          break
        }
      }
      if {$crossing eq ""} {
        result FAIL $label "the worst path crosses none of $patterns"
        continue
      }
      set slack [get_property $end slack]
      result INFO $label [format "%8.1f ps  %s  (%s -> %s)" $slack $crossing {*}$ends]
      lappend rows [list $name $check $delay $from $to $crossing $slack]
    }
  }

  # The table is moved into place only when every path was found, so that a
  # flat run never reads a partial or earlier table.
  if {!$::failures} {
    set handle [open $table.next w]
    puts $handle [list corner $corner library [file normalize $tile_library]]
    foreach row $rows {
      puts $handle $row
    }
    close $handle
    file rename -force $table.next $table
    puts "model_check: [llength $rows] paths written to $table"
  }
  finish
}

set expected [expr {[llength $groups] / 4 * 2}]
if {[llength $rows] != $expected} {
  result FAIL table "$table holds [llength $rows] paths, $expected expected"
  finish
}

set lines {}
set outside {}
foreach row $rows {
  lassign $row name check delay from to crossing hier
  set label "$name $check"
  set pin [get_pins -quiet $crossing]
  if {[llength $pin] != 1 || [get_full_name $pin] ne $crossing} {
    result FAIL $label "$crossing is not one pin of the flat design"
    continue
  }
  set end [worst_path $pin $delay]
  if {$end eq ""} {
    result FAIL $label "no constrained path through $crossing"
    continue
  }
  set ends [path_ends $end $from $to $label]
  if {$ends eq ""} {
    continue
  }
  set flat [get_property $end slack]
  result INFO $label [format "%8.1f ps  %s  (%s -> %s)" $flat $crossing {*}$ends]
  set difference [expr {$flat - $hier}]
  lappend lines [format "%-16s %-6s %-32s %9.1f %9.1f %9.1f" $name $check $crossing $hier $flat $difference]
  if {$check eq "hold" && $difference < -$hold_bound} {
    lappend outside $label [format "model reads hold %.1f ps better than flat at %s (%.1f against %.1f ps), bound %s ps" \
      [expr {-$difference}] $crossing $hier $flat $hold_bound]
  }
}

puts ""
puts "slack in ps at $corner, the tile as [lindex $header 3] against its netlist and parasitics"
puts [format "%-16s %-6s %-32s %9s %9s %9s" path check "tile pin" hier flat flat-hier]
foreach line $lines {
  puts $line
}
puts ""

# Hold read on the model may be better than flat by the bound at most, which
# is the margin that a parent keeps on the tiles' boundary paths.
foreach {label detail} $outside {
  result FAIL $label $detail
}
if {![llength $outside] && !$::failures} {
  result PASS "hold bound" "every hold path within $hold_bound ps of flat"
}
finish
