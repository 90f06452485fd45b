# Slew on the routed wires: slow drivers one size up, slow loads buffered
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
#  - Some nets are slow along the wire, not at their driver: net6604, a
#    BUFx10 with 66 loads over 27 by 34 um, had 69.7 ps at the driver and
#    265.5 ps at _18951_/B, 87.8 ps of wire delay away. In a trial on T10
#    that sized its driver up and routed again, its far loads read 318 ps.
# Placement estimates (0.173 fF/um) miss all of these by far, so the fix is
# made on the extracted wires of the routed block, at SS. A cell whose own
# output is above the threshold is swapped for the next drive strength of
# the same cell and threshold voltage, outside the dont-use list. Where the
# driver is below it and loads are above it, those loads go onto a buffer
# at their centre (halfway to the driver for a single load). The threshold
# sits 20% under the limit, because a full route again moved _17997_ by
# 14%. The edits are legalized and the block routed again by the caller.

# The pins above $threshold ps of slew, from the STA's report (one "pin
# limit slew slack (VIOLATED)" line each), sorted into two lists: cells to
# size up, where the driver's own output is slow, and loads to buffer, where
# the driver is fast and the slew builds up along the wire. A line that does
# not parse stops the run. Returns {drivers loads}: a dict of driver name to
# worst slew, and a dict of net name to a list of {pin slew}.
proc slew_pins {threshold report} {
  set_max_transition $threshold [current_design]
  set file $report.slew_check.tmp
  tee -quiet -file $file {report_check_types -max_slew -violators -digits 1}
  set in [open $file]
  set text [read $in]
  close $in
  file delete $file
  set block [ord::get_db_block]
  set over [dict create]
  set skipped {}
  set pins 0
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} [string trim $line] -> pin limit slew slack]} {
      error "slew_pins: cannot parse '$line'"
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
      lappend skipped "$pin $slew (port)"
      continue
    }
    set iterm [$inst findITerm $mname]
    if {$iterm eq "NULL"} { error "slew_pins: no pin $mname on $iname" }
    dict set over $iterm $slew
  }
  set drivers [dict create]
  set loads [dict create]
  dict for {iterm slew} $over {
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set driver [$net getFirstOutput]
    }
    if {$driver eq "NULL" && [llength [$net getBTerms]] > 0 && ![$iterm isOutputSignal]} {
      # an input port's net: the wire
      dict lappend loads [$net getName] [list $iterm $slew]
      continue
    }
    # a constant (tie cell) or undriven net is not timed at sign-off
    if {$driver eq "NULL" || [string match CORE_TIE* [[[$driver getInst] getMaster] getType]]} {
      lappend skipped "[$inst getName]/[[$iterm getMTerm] getName] $slew (constant)"
      continue
    }
    set dinst [$driver getInst]
    set sizable [expr {[[$dinst getMaster] getType] eq "CORE"}]
    if {$driver eq $iterm} {
      if {$sizable} {
        set dname [$dinst getName]
        if {![dict exists $drivers $dname] || [dict get $drivers $dname] < $slew} {
          dict set drivers $dname $slew
        }
      } else {
        lappend skipped "[$inst getName]/[[$iterm getMTerm] getName] $slew (macro output)"
      }
    } elseif {![dict exists $over $driver]} {
      # fast driver, slow load: the wire
      dict lappend loads [$net getName] [list $iterm $slew]
    }
    # a load behind a slow driver is fixed with its driver
  }
  set_max_transition 320 [current_design]
  set out [open $report a]
  puts $out "slew above $threshold ps at SS: $pins pins; [dict size $drivers] cells drive slowly, [dict size $loads] nets are slow along the wire"
  foreach item $skipped {
    puts $out "  left: $item"
  }
  close $out
  return [list $drivers $loads]
}

# Where a fast driver's wire makes the slew, the slow loads of each such net
# are taken onto a buffer at their centre; a net with a single slow load
# gets the buffer halfway between its driver and that load. Returns the
# number of buffers.
proc buffer_slow_loads {loads report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $report a]
  set count 0
  foreach net_name [lsort [dict keys $loads]] {
    set items [dict get $loads $net_name]
    set net [$block findNet $net_name]
    set sx 0.0
    set sy 0.0
    set pins {}
    set worst 0.0
    foreach item $items {
      lassign $item iterm slew
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, $slew)}]
    }
    set n [llength $items]
    set x [expr {$sx / $n}]
    set y [expr {$sy / $n}]
    if {$n == 1 && [$net getFirstOutput] ne "NULL"} {
      lassign [[$net getFirstOutput] getAvgXY] ok dx dy
      set x [expr {($x + $dx) / 2.0}]
      set y [expr {($y + $dy) / 2.0}]
    }
    set cell [expr {$n > 16 ? "BUFx6f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    set total [expr {[llength [$net getITerms]] - 1}]
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $pins \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name slew_buf_$count
    puts $out [format "  %s: %d of %d loads (worst %.1f ps) onto %s slew_buf_%d at (%.1f, %.1f)" \
      $net_name $n $total $worst $cell $count [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr count
  }
  puts $out "buffered $count nets"
  close $out
  return $count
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
