source flow/common/openroad.tcl
set build $::env(TILE_BUILD)
set view $::env(TILE_VIEW)
file mkdir $build/views

# abstract
if {$view eq "lef"} {
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $build/views/stc_tile.lef
  exit
}

# timing model
# One corner is loaded per session, because with several the model of every
# corner takes the slow clock-to-output. The driving cell is left out of the
# constraints, so that it is not counted into every arc.
read_libraries $view
read_db $build/6_final.odb
set views_without_driver 1
set ::clock_tree_built 1
read_sdc constraints/stc_tile.func.sdc
read_spef $build/6_final.spef
set library $build/views/stc_tile_$view.lib
write_timing_model -library_name stc_tile_$view -cell_name stc_tile $library.tool

# The tool writes its arcs without derates. A parent derates the clock to
# output arcs as it derates any cell, but not the setup and hold arcs, and it
# reads the single clock to output arc of each output for hold as well as for
# setup. The arcs are therefore corrected below from this session's own timing
# before the library is moved into place.

# setup and hold at the inputs
# Every input is launched from a virtual clock at time zero and every path
# from clk is cut, so that the slack left at an input pin is the derated
# requirement of its worst register: setup = period - slack, hold = -slack.
set period [get_property [get_clocks clk] period]
create_clock -name input_launch -period $period
set_false_path -from [get_clocks clk]
set_clock_uncertainty 0 [get_clocks clk]
set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
set_input_delay 0 -clock input_launch -add_delay [get_ports $data_inputs]
set requirements {}
foreach name $data_inputs {
  set pin [sta::find_pin $name]
  foreach edge {rise fall} {
    set setup [get_property $pin slack_max_$edge]
    set hold [get_property $pin slack_min_$edge]
    if {[string is double -strict $setup] && abs($setup) < 1e6} {
      dict set requirements $name setup_rising $edge [expr {$period - $setup}]
    }
    if {[string is double -strict $hold] && abs($hold) < 1e6} {
      dict set requirements $name hold_rising $edge [expr {-$hold}]
    }
  }
}

# earliest clock to output
# Each arc is lowered by the gap between the latest and the earliest arrival
# of its output edge, both taken as the tool takes them, without derates and
# without port load. The cut on clk is lifted first, because arrivals on a
# false path are not kept.
unset_path_exceptions -from [get_clocks clk]
unset_timing_derate
set_load 0 [all_outputs]
sta::worst_slack_cmd min
sta::worst_slack_cmd max
set shifts {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp { clk ([v^]) clk_src } [$path tag] -> mark]} {
          continue
        }
        set type [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
        set time [sta::time_sta_ui [$path arrival]]
        if {[dict exists $shifts $name $type $edge $side]} {
          set time [tcl::mathfunc::$side $time [dict get $shifts $name $type $edge $side]]
        }
        dict set shifts $name $type $edge $side $time
      }
      $paths finish
    }
  }
}

# rewrite
set input [open $library.tool]
set output [open $library.next w]
set pin ""
set type ""
set table ""
set changed 0
set expected 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set type ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(?:cell|rise|fall)_(rise|fall|constraint|transition)\(} $line]} {
    regexp {^\s*(\w+)\(} $line -> table
  } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]} {
    set values [lmap value [split $numbers ,] {string trim $value}]
    if {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
      incr expected
      set edge [string range $table 5 end]
      if {[dict exists $shifts $pin $type $edge max] && [dict exists $shifts $pin $type $edge min]} {
        set shift [expr {[dict get $shifts $pin $type $edge min] - [dict get $shifts $pin $type $edge max]}]
        set values [lmap value $values {format %.5f [expr {$value + $shift}]}]
        incr changed
      }
    } elseif {$type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
      incr expected
      set edge [lindex [split $table _] 0]
      if {[dict exists $requirements $pin $type $edge] && [llength $values] == 1} {
        set derated [dict get $requirements $pin $type $edge]
        set values [list [format %.5f [expr {max($derated, [lindex $values 0])}]]]
        incr changed
      }
    }
    set line "$head[join $values ,]$tail"
    set table ""
  }
  puts $output $line
}
close $input
close $output
if {$changed != $expected || $expected == 0} {
  error "$changed of $expected clocked and check tables corrected in $library.tool"
}
file rename -force $library.next $library
file delete $library.tool
