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

set points 0
set held 0
set ports 0
set live 0
proc finish {} {
  set counts "$::points through-points, $::held SI endpoints deselected, $::ports port endpoints, $::live live endpoints"
  if {$::failures} {
    puts "FAIL scan_out_proof: $::failures failed, $counts"
    exit 1
  }
  puts "PASS scan_out_proof: $counts"
  exit 0
}

set corner [setting SCAN_OUT_CORNER SS]
set tile_netlist [setting SCAN_OUT_TILE_NETLIST build/signoff/stc_tile/layout/final.v]
set top_netlist [setting SCAN_OUT_TOP_NETLIST build/signoff/stc_top/layout/final.v]
set tile_spef [setting SCAN_OUT_TILE_SPEF build/signoff/stc_tile/parasitics/$corner.spef]
set top_spef [setting SCAN_OUT_TOP_SPEF build/signoff/stc_top/parasitics/$corner.spef]
set sdc [setting SCAN_OUT_SDC constraints/stc_top.func.sdc]
set sdc_copy [setting SCAN_OUT_SDC_COPY build/checks/scan_out_func.sdc]

if {$corner ni {SS FF}} {
  result FAIL corner "$corner is neither SS nor FF"
  finish
}
foreach path [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc] {
  if {![file readable $path]} {
    result FAIL input "$path not found"
  }
}
if {$::failures} {
  finish
}

# functional constraints without the exception
# The exception must be found exactly once, so that a reworded line stops the
# check rather than leaving the hop excused.
set exception {set_false_path -setup -through [get_pins {u_tile_r*_c*/scan_out[*]}]}
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -exact -not $lines $exception]
set removed [expr {[llength $lines] - [llength $kept]}]
if {$removed != 1} {
  result FAIL exception "found $removed times in $sdc, expected once"
  finish
}
set copy [open $sdc_copy w]
puts -nonewline $copy [join $kept \n]
close $copy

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
foreach tile $tiles {
  read_parasitics $tile_spef -path $tile
}
read_parasitics $top_spef
set ::clock_tree_built 1

read_sdc $sdc_copy
set_propagated_clock [all_clocks]
puts "scan-out hop at $corner without the setup false path, $removed line taken from $sdc"

# through-points
set throughs {}
foreach tile $tiles {
  foreach port {scan_in scan_out} {
    set pins [get_pins -quiet $tile/$port*]
    if {$pins eq ""} {
      result FAIL $tile/$port "no pins"
    }
    lappend throughs {*}$pins
  }
}
set latches [all_registers -level_sensitive -output_pins]
if {$latches eq ""} {
  result FAIL latches "no lockup latch found"
}
lappend throughs {*}$latches
if {$::failures} {
  finish
}

# endpoints of every setup path through each point
# A search frees the path ends of the one before, so each list is used up
# before the next point is searched.
set limit 1000
foreach through $throughs {
  set name [get_full_name $through]
  incr points
  if {[catch {find_timing_paths -through $through -path_delay max -group_path_count $limit -endpoint_path_count 1} ends]} {
    result FAIL $name "search failed: $ends"
    continue
  }
  if {[llength $ends] >= $limit} {
    result FAIL $name "$limit or more endpoints, not all seen"
    continue
  }
  if {![llength $ends]} {
    result PASS $name "no timed path"
    continue
  }

  # An SI pin counts as deselected only if its own register's SE is at 0.
  set point_held {}
  set point_ports {}
  set point_live {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    set pin_name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      lappend point_ports $pin_name
      continue
    }
    set enable X
    if {[get_property $pin lib_pin_name] eq "SI"} {
      foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other lib_pin_name] eq "SE"} {
          set enable [sta::pin_sim_logic_value $other]
        }
      }
    }
    if {$enable eq "0"} {
      lappend point_held $pin_name
    } else {
      lappend point_live "$pin_name (SE $enable)"
    }
  }
  incr held [llength $point_held]
  incr ports [llength $point_ports]
  incr live [llength $point_live]

  if {[llength $point_live]} {
    result FAIL $name "[llength $point_live] live, first [lindex $point_live 0]"
  } elseif {[llength $point_held]} {
    result PASS $name "[llength $point_held] SI deselected, first [lindex $point_held 0]"
  } else {
    result INFO $name "[llength $point_ports] output port only, [join $point_ports]"
  }
}
finish
