# Registers on port paths: the capture registers of the data inputs and the
# launch registers of the outputs, found from the timing paths themselves so
# that the set is the one that sign-off holds to the port register skew.
# Clock gates, rams and the tiles are left out. Names carry no escapes.
proc port_register_names {} {
  set registers [dict create]
  foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set names [dict create]
  # The paths of one search are freed by the next, so each is read at once.
  foreach side {from to} {
    if {$side eq "from"} {
      set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
      set paths [find_timing_paths -to [all_outputs] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    foreach path $paths {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        if {[string match ICG* $ref] || [string match fakeram* $ref] || $ref eq "stc_tile"} continue
        if {![dict exists $registers [get_full_name $cell]]} continue
        dict set names [string map {\\ {}} [get_full_name $cell]] 1
      }
    }
  }
  return [dict keys $names]
}

# late rising arrival at each named register's clock pin, for the registers
# of one clock
proc port_register_arrivals {names {clock clk}} {
  set arrivals {}
  foreach name $names {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} continue
    if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e30} {
      lappend arrivals [list $value $name]
    }
  }
  return [lsort -real -index 0 $arrivals]
}

# the mean, the largest distance from it, and the register at that distance
proc port_register_skew {names} {
  set arrivals [port_register_arrivals $names]
  if {![llength $arrivals]} {
    error "port_register_skew: no port register has a clock arrival"
  }
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set worst 0.0
  set worst_name ""
  foreach entry $arrivals {
    lassign $entry value name
    if {abs($value - $mean) >= $worst} {
      set worst [expr {abs($value - $mean)}]
      set worst_name $name
    }
  }
  return [list $mean $worst $worst_name [llength $arrivals] [lindex $arrivals 0 0] [lindex $arrivals end 0]]
}

proc port_register_line {label names} {
  lassign [port_register_skew $names] mean worst name count low high
  return [format "%s: port registers %.1f to %.1f ps, mean %.1f, farthest %.1f ps from it (%s, %d registers)" \
    $label $low $high $mean $worst $name $count]
}
