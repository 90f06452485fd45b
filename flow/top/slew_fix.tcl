# Slew on the routed wires: drivers one size up
#
# Sourced by flow/top/eco.tcl in its repair round, after the block has been
# routed again on extracted parasitics.
#
# Why: run T9 and its ECO-only follow-up T10 each ended with four or five
# pins over the 320 ps slew limit at SS, and the repair round's
# repair_design, run on extracted parasitics, did not fix them.
#  - The hold buffers of the repair drive nets that have no parasitics yet,
#    so the repair saw no wire on them (EST-0027, wire load models). Routed,
#    hold9900 (BUFx2) drove 35.7 fF of wire to a weight ram's wd_in[170],
#    55 um away on the placement but detoured at the ram's dense pin edge:
#    338.2 ps.
#  - Routing every net again moves long nets: _17997_ (INVx1, 101 um to a
#    tile's wgt_in[158]) read 23.0 fF and 305.2 ps before the repair round's
#    route and 26.3 fF and 347.1 ps after it.
# Placement estimates (0.173 fF/um) miss both by far, so the fix is made on
# the extracted wires of the routed block: every cell that drives a pin
# above the threshold at SS is swapped for the next drive strength of the
# same cell and threshold voltage, outside the dont-use list. The threshold
# sits 20% under the limit, because a full route again moved _17997_ by
# 14%. The swaps are legalized and the block is routed again by the caller.

# The cells that drive a pin above $threshold ps of slew, from the STA's
# report (one "pin limit slew slack (VIOLATED)" line each). A line that
# does not parse stops the run.
proc slew_drivers {threshold report} {
  set_max_transition $threshold [current_design]
  set file $report.slew_check.tmp
  tee -quiet -file $file {report_check_types -max_slew -violators -digits 1}
  set in [open $file]
  set text [read $in]
  close $in
  file delete $file
  set block [ord::get_db_block]
  set drivers [dict create]
  set pins 0
  set fixed_inputs {}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} [string trim $line] -> pin limit slew slack]} {
      error "slew_drivers: cannot parse '$line'"
    }
    incr pins
    set cut [string last / $pin]
    set iname [string range $pin 0 [expr {$cut - 1}]]
    set mname [string range $pin [expr {$cut + 1}] end]
    set inst [$block findInst $iname]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $iname]]
    }
    if {$inst eq "NULL"} {
      # a port
      lappend fixed_inputs "$pin $slew"
      continue
    }
    set iterm [$inst findITerm $mname]
    if {$iterm eq "NULL"} { error "slew_drivers: no pin $mname on $iname" }
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    # a constant net (tie cells) is not timed at sign-off
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend fixed_inputs "$pin $slew"
      continue
    }
    set dinst [$driver getInst]
    if {[[$dinst getMaster] getType] ne "CORE"} {
      lappend fixed_inputs "$pin $slew"
      continue
    }
    set dname [$dinst getName]
    if {![dict exists $drivers $dname] || [dict get $drivers $dname] < $slew} {
      dict set drivers $dname $slew
    }
  }
  set_max_transition 320 [current_design]
  set out [open $report a]
  puts $out "slew above $threshold ps at SS: $pins pins, [dict size $drivers] cells drive them"
  foreach item $fixed_inputs {
    puts $out "  not sizable (port, macro or constant driver): $item"
  }
  close $out
  return $drivers
}

# The next drive strength of the same cell and flavour, or "" if none.
proc next_drive {master_name} {
  if {![regexp {^(.*?)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $master_name -> base drive f suffix]} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp "^${base}x(\\d+)(f?)_${suffix}\$" $name -> d df]} continue
      if {$d <= $drive || $d >= $best_drive} continue
      set barred 0
      foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} { set barred 1 }
      }
      if {$barred} continue
      set best $name
      set best_drive $d
    }
  }
  return $best
}

# Swaps each driver in the dict for its next drive strength; returns the
# number of swaps.
proc upsize_drivers {drivers report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set out [open $report a]
  set count 0
  foreach dname [lsort [dict keys $drivers]] {
    set inst [$block findInst $dname]
    set from [[$inst getMaster] getName]
    set to [next_drive $from]
    if {$to eq ""} {
      puts $out "  $dname $from: no larger drive ([dict get $drivers $dname] ps)"
      continue
    }
    set master [$db findMaster $to]
    if {![$inst swapMaster $master]} {
      error "upsize_drivers: $dname cannot take $to"
    }
    puts $out "  $dname $from -> $to ([dict get $drivers $dname] ps)"
    incr count
  }
  puts $out "upsized $count cells"
  close $out
  return $count
}
