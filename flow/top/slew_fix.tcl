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

# Clock-pin slew on the routed wires
#
# Sign-off holds every clock pin (registers, clock gates, rams and tiles) to
# 60 ps of slew at the typical corner. Run T14 had 17 of 6,186 over, up to
# 80.3 ps, behind two leaf buffers that the tree builder had placed and
# sized on placement estimates. Both are slow along the wire, not at their
# output: clkbuf_4_13__f_u_pruner.high_clk (BUFx12) stands 50 um from its
# 14 registers, which read 83.3 ps at SS on the routed wires against 26.5 ps
# at its output, and clkbuf_leaf_1_clk_west_tap_net (BUFx8) drives 30
# registers spread over 107 um, 64.7 ps at its output and 81.8 ps at the
# far one. The step above sees neither: its threshold is the signal limit,
# and it sizes only drivers whose own output is slow.
#
# Each clock net with a clock pin above the threshold at SS is split: a copy
# of its buffer on the same input takes the half of the loads that lies
# further along the longer side of their box, and each buffer stands at the
# centre of its half. Every register keeps the same number of stages, and
# its buffer comes nearer. A net of fewer than four loads, where a split
# gains little wire, gets the next drive strength instead. Slew at SS reads
# about 3 ps above typical on these wires (act_wr_values[239]_reg/CLK: 83.3
# ps at SS, 80.3 ps at typical in T14's sign-off), so a threshold of 50 ps at
# SS leaves about 7 ps under the limit for the route that follows.

# The clock pins (loads that are no buffer or inverter) of each clock net
# above $threshold ps at SS: a dict of net name to {worst count}, and the
# number of clock pins read, appended to the report.
proc clock_pin_slews {threshold report {label ""}} {
  set block [ord::get_db_block]
  set slow [dict create]
  set pins 0
  set over 0
  set worst_all 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} continue
      set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pin] != 1} {
        error "clock_pin_slews: no timing pin for $name"
      }
      set slew [get_property $pin slew_max]
      incr pins
      set worst_all [expr {max($worst_all, $slew)}]
      if {$slew > $threshold} {
        incr count
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$count > 0} {
      incr over $count
      dict set slow [$net getName] [list $worst $count]
    }
  }
  if {$pins == 0} {
    error "clock_pin_slews: no clock pins found"
  }
  set out [open $report a]
  puts $out [format "clock pins%s: %d read, worst %.1f ps at SS, %d above %s ps on %d nets" \
    $label $pins $worst_all $over $threshold [dict size $slow]]
  close $out
  return $slow
}

# Splits or sizes up the driver of each net in the dict from
# clock_pin_slews; returns the number of edits.
proc fix_clock_slew {slow report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set out [open $report a]
  set count 0
  foreach net_name [lsort [dict keys $slow]] {
    lassign [dict get $slow $net_name] worst over
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set what [expr {$driver eq "NULL" ? "no driving cell" : [[[$driver getInst] getMaster] getName]}]
      puts $out [format "  left: %s, %d clock pins up to %.1f ps (%s)" $net_name $over $worst $what]
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 4} {
      set to [next_drive [$master getName]]
      if {$to eq ""} {
        puts $out [format "  left: %s, %d clock pins up to %.1f ps (no larger %s)" $net_name $over $worst [$master getName]]
        continue
      }
      if {![$inst swapMaster [$db findMaster $to]]} {
        error "fix_clock_slew: [$inst getName] cannot take $to"
      }
      puts $out [format "  %s: %s -> %s (%d clock pins up to %.1f ps)" [$inst getName] [$master getName] $to $over $worst]
      incr count
      continue
    }
    set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] $index] $iterm}]
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set half [expr {[llength $sorted] / 2}]
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]
    set name "[$inst getName]_split"
    set copy [odb::dbInst_create $block $master $name]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $copy_net
    }
    set dbu [$block getDbUnitsPerMicron]
    set places {}
    foreach {cell part} [list $inst $first $copy $second] {
      set px [lmap iterm $part {lindex [[$iterm getInst] getLocation] 0}]
      set py [lmap iterm $part {lindex [[$iterm getInst] getLocation] 1}]
      set x [expr {round([tcl::mathop::+ {*}$px] / double([llength $px]))}]
      set y [expr {round([tcl::mathop::+ {*}$py] / double([llength $py]))}]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend places [format "(%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    puts $out [format "  %s: %d clock pins up to %.1f ps; %s (%s) split, %d loads at %s and %d on %s at %s" \
      $net_name $over $worst [$inst getName] [$master getName] [llength $first] [lindex $places 0] \
      [llength $second] $name [lindex $places 1]]
    incr count
  }
  puts $out "clock nets edited: $count"
  close $out
  return $count
}
