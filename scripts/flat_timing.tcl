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
set tile_netlist [setting FLAT_TILE_NETLIST build/signoff/stc_tile/layout/final.v]
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/stc_top/layout/final.v]
set tile_spef [setting FLAT_TILE_SPEF build/signoff/stc_tile/parasitics/$corner.spef]
set top_spef [setting FLAT_TOP_SPEF build/signoff/stc_top/parasitics/$corner.spef]
set sdc [setting FLAT_SDC constraints/stc_top.func.sdc]
set dry_run [setting FLAT_DRY_RUN 0]

if {$corner ni {SS FF}} {
  result FAIL corner "$corner is neither SS nor FF"
  finish
}
set inputs [list $tile_netlist $top_netlist $sdc]
if {!$dry_run} {
  lappend inputs $tile_spef $top_spef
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
# The divider named in each SPEF is taken for its names, because the top's
# netlist and a tile's extraction need not agree on it.
proc read_parasitics {path args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider /
}
if {$dry_run} {
  result INFO parasitics "dry run, no parasitics and ideal clocks"
} else {
  foreach tile $tiles {
    read_parasitics $tile_spef -path $tile
  }
  read_parasitics $top_spef
  set ::clock_tree_built 1
}

# functional constraints
read_sdc $sdc
if {!$dry_run} {
  set_propagated_clock [all_clocks]
}

# path groups
# One wire edge cannot pass two -through points, so a group names the pins on
# one side of its hop and the far end is checked from the path found. Every
# receiving pin named here is driven from exactly one side.
set groups {}
proc group {name pins from to {required 1}} {
  lappend ::groups $name $pins $from $to $required
}

for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 3} {incr column} {
    set west u_tile_r${row}_c${column}
    set east u_tile_r${row}_c[expr {$column + 1}]
    group "$west>$east act" "$east/act_in* $east/act_ctl_in*" $west $east
    group "$west>$east res" "$east/res_in*" $west $east
    group "$west>$east pos" "$east/pos_in*" $west $east
    group "$west>$east scan" "$east/scan_in*" $west $east 0
  }
}
for {set column 0} {$column < 4} {incr column} {
  set north u_tile_r0_c$column
  set south u_tile_r1_c$column
  group "$north>$south wgt" "$south/wgt_in* $south/wgt_vld_in" $north $south
}

# The west column's res_in and pos_in are tied in the top, and the scan pins
# carry paths only once the chains are stitched.
foreach tile $tiles {
  group "top>$tile rst_n" "$tile/rst_n" top $tile
  group "$tile>top credit" "$tile/credit" $tile top
}
for {set row 0} {$row < 2} {incr row} {
  set west u_tile_r${row}_c0
  set east u_tile_r${row}_c3
  group "top>$west act" "$west/act_in* $west/act_ctl_in*" top $west
  group "top>$west res" "$west/res_in*" top $west 0
  group "top>$west pos" "$west/pos_in*" top $west 0
  group "top>$west scan" "$west/scan_in*" top $west 0
  group "$east>top res" "$east/res_out*" $east top
  group "$east>top scan" "$east/scan_out*" $east top 0
}
for {set column 0} {$column < 4} {incr column} {
  set north u_tile_r0_c$column
  group "top>$north wgt" "$north/wgt_in* $north/wgt_vld_in" top $north
}

proc side_of {pin} {
  if {[regexp {^(u_tile_r\d_c\d)/} $pin -> tile]} {
    return $tile
  }
  return top
}

# worst setup and hold path of each group
puts "flat timing at $corner, [expr {$dry_run ? "dry run on $tile_netlist and $top_netlist" : "extracted"}]"
foreach {name pins from to required} $groups {
  set found [get_pins -quiet $pins]
  if {$found eq ""} {
    result FAIL $name "no pins match $pins"
    continue
  }

  foreach {check delay} {setup max hold min} {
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
    result [expr {$slack >= 0 ? "PASS" : "FAIL"}] "$name $check" [format "%8.1f ps  %s -> %s" $slack $start $stop]
  }
}
finish
