# Splits the loads of a clock gate into parts by halving them along x and y
# in turn.
proc split_loads {iterms parts axis} {
  if {$parts <= 1} {
    return [list $iterms]
  }
  set keyed {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend keyed [list [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}] $iterm]
  }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  set next [expr {$axis eq "x" ? "y" : "x"}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] [expr {$parts / 2}] $next] \
    [split_loads [lrange $sorted $half end] [expr {$parts / 2}] $next]]
}

# Gives every part of at most size loads a gate of its own at the part's
# centroid. The copies share the gate's clock, enable and test inputs, so
# every register keeps the same gated clock.
proc clone_gates {size} {
  set block [ord::get_db_block]
  set count 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set master [$gate getMaster]
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    set parts 1
    while {[llength $loads] / $parts > $size} {
      set parts [expr {$parts * 2}]
    }
    set index 0
    foreach part [split_loads $loads $parts x] {
      set xs {}
      set ys {}
      foreach iterm $part {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      if {$index > 0} {
        set name "[$gate getName]_clone$index"
        set clone [odb::dbInst_create $block $master $name]
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm $part {
          $iterm disconnect
          $iterm connect $net
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr count
      } else {
        $gate setLocation $x $y
      }
      incr index
    }
  }
  return $count
}

# Moves clock gates apart, so that no two stand side by side in one row or
# in neighbouring rows with overlapping x ranges. The copies of different
# FIFO entries share centroids, because the entries' registers interleave,
# and the tree builder and the legalizer stacked them. Run R10's sign-off
# found two V1.S.2 markers (via1 spacing) between the pins of such stacked
# ICGx4DC copies, which the detailed router had reported clean. A gate in
# conflict moves along its row, a site at a time, alternately right and
# left, to the nearest place that is gap_sites sites clear of the other
# gates and clear of fixed cells (the taps); it keeps its row
# and its orientation. The moved gates are left FIRM, so that the legalizer moves
# the cells under them and not the gates; release_gates sets them PLACED
# again. Returns the number of gates moved.
# The clock tree's buffers (clock_buffer) count as such neighbours too: in
# the third release 1.2 build the top's sign-off found a V1.S.2 marker
# where a gate copy abutted the first buffer (BUFx24) of another copy's
# gated tree, with a third copy's first buffer in the row below; the tile's
# own runs had not drawn that window. The buffers do not move here; they are
# left FIRM through the legalization after the move, as the gates are. The
# gates move a site at a time: in steps of their own width, as before, the
# extra moves took the tree's late end 9 ps later at the clock tree stage.
proc clock_buffer {inst} {
  set name [$inst getName]
  expr {[string match BUF* [[$inst getMaster] getName]] &&
        ([string match clkbuf_* $name] || [string match delaybuf_* $name])}
}

proc separate_gates {{gap_sites 2}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set gap [expr {$gap_sites * $site_width}]
  # fixed cells, by row
  set fixed [dict create]
  set gates {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [list [$box yMin] [$box xMin] $inst]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set placed [dict create]
  foreach inst [$block getInsts] {
    if {[clock_buffer $inst]} {
      set box [$inst getBBox]
      dict lappend placed [$box yMin] [list [$box xMin] [$box xMax]]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
      }
    }
  }
  set moved 0
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $gates]] {
    lassign $entry y x0 gate
    set width [[$gate getMaster] getWidth]
    set step $site_width
    set chosen ""
    for {set try 0} {$try < 1200} {incr try} {
      set offset [expr {($try + 1) / 2 * $step * ($try % 2 ? 1 : -1)}]
      set x [expr {$x0 + $offset}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
      if {$x < [$core xMin] || $x + $width > [$core xMax]} continue
      set clear 1
      foreach row [list [expr {$y - $row_height}] $y [expr {$y + $row_height}]] {
        if {[dict exists $placed $row]} {
          foreach span [dict get $placed $row] {
            lassign $span a b
            if {$a < $x + $width + $gap && $x < $b + $gap} {
              set clear 0
              break
            }
          }
        }
        if {!$clear} break
      }
      if {$clear && [dict exists $fixed $y]} {
        foreach span [dict get $fixed $y] {
          lassign $span a b
          if {$a < $x + $width && $x < $b} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        set chosen $x
        break
      }
    }
    if {$chosen eq ""} {
      error "separate_gates: no clear place for [$gate getName] within 600 sites"
    }
    if {$chosen != $x0} {
      $gate setLocation $chosen $y
      incr moved
    }
    $gate setPlacementStatus FIRM
    dict lappend placed $y [list $chosen [expr {$chosen + $width}]]
  }
  return $moved
}

# Holds the clock gates and the clock tree's buffers FIRM through a later
# legalization, so that it moves the cells around them and none of them back
# beside another; release_gates sets them PLACED again.
proc hold_clock_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {([string match ICG* [[$inst getMaster] getName]] || [clock_buffer $inst])
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  return $count
}

proc release_gates {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] || [clock_buffer $inst]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# The pairs of clock gates that still stand side by side or in neighbouring
# rows with overlapping x ranges, and (after a slash) the pairs of a clock
# gate and a clock tree buffer that do.
proc stacked_gates {} {
  set boxes {}
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set span [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend boxes $span
    } elseif {[clock_buffer $inst]} {
      lappend buffers $span
    }
  }
  set count 0
  set with_buffers 0
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] a0 a1 b0 b1
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      lassign [lindex $boxes $j] c0 c1 d0 d1
      if {$a0 < $c1 && $c0 < $a1 && $b0 <= $d1 && $d0 <= $b1} {
        incr count
      }
    }
    foreach span $buffers {
      lassign $span c0 c1 d0 d1
      if {$a0 <= $c1 && $c0 <= $a1 && $b0 <= $d1 && $d0 <= $b1} {
        incr with_buffers
      }
    }
  }
  return "$count/$with_buffers"
}

# High-fanout buffers doubled
# Run R10's sign-off read 328.1 ps of slew at FF, against 320, on net1346:
# one BUFx10 of the placement's repair (place1346) driving 86 loads, whose
# routed wire the ECO's repair had not seen. Splitting every net above 32
# loads in the ECO (run R10a) fixed the slew but put a buffer stage into
# u_fifo.read_select and left setup at -137.1 ps. Here a buffer that drives
# more than max_loads loads is doubled instead: a copy of the same cell on
# the same input net takes half of the loads, split across the longer side,
# and each copy stands at the centroid of its half. No stage is added on any
# path. Returns the number of copies made.
proc clone_buffers {max_loads} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set out [$inst findITerm Y]
    set net [$out getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $max_loads || [llength [$net getBTerms]] > 0} continue
    set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? "x" : "y"}]
    lassign [split_loads $loads 2 $axis] first second
    set name "[$inst getName]_copy"
    set copy [odb::dbInst_create $block $master $name]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set copy_net [odb::dbNet_create $block ${name}_net]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach {cell part} [list $inst $first $copy $second] {
      set xs [lmap iterm $part {lindex [[$iterm getInst] getLocation] 0}]
      set ys [lmap iterm $part {lindex [[$iterm getInst] getLocation] 1}]
      $cell setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $cell setPlacementStatus PLACED
    }
    puts "clone_buffers: [$inst getName] ([$master getName]) drove [llength $loads] loads on [$net getName]; $name takes [llength $second]"
    incr count
  }
  return $count
}

# Via keep-outs beside the clock gates' pin vias
# The ICG cells draw their pins with V1 cuts and M2 straps inside the cell.
# The detailed router checks the cuts it places against other nets and
# obstructions, not against the cell's own cuts on the same net, and in runs
# T17 and R14 it dropped a V1 onto the M1 of an ICGx4DC's CLK pin 21 nm
# (corner to corner) from the cell's own cut at (2.332, 0.144), which the
# kit's deck flags as V1.S.2 (23 nm). Before each detailed route, every V1
# cut of every ICG pin gets a frame of V1 obstructions, margin wide, on its
# four sides; the pins are then reached on their M2 straps or by cuts at
# least margin away. remove_via_keepouts takes the frames off again before
# the database is written. Returns the number of obstructions made.
proc add_via_keepouts {{margin 0.03}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set layer [$tech findLayer V1]
  set b [expr {round($margin * $dbu)}]
  set ::via_keepouts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set bbox [$inst getBBox]
    set ox [$bbox xMin]
    set oy [$bbox yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "add_via_keepouts: [$inst getName] stands in orientation $orient"
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "V1"} continue
          set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          }
          set x0 [expr {$ox + $x0}]; set x1 [expr {$ox + $x1}]
          set y0 [expr {$oy + $y0}]; set y1 [expr {$oy + $y1}]
          foreach frame [list \
              [list [expr {$x0 - $b}] [expr {$y0 - $b}] $x0 [expr {$y1 + $b}]] \
              [list $x1 [expr {$y0 - $b}] [expr {$x1 + $b}] [expr {$y1 + $b}]] \
              [list $x0 [expr {$y0 - $b}] $x1 $y0] \
              [list $x0 $y1 $x1 [expr {$y1 + $b}]]] {
            lappend ::via_keepouts [odb::dbObstruction_create $block $layer {*}$frame]
          }
        }
      }
    }
  }
  return [llength $::via_keepouts]
}

proc remove_via_keepouts {} {
  set count 0
  foreach obstruction $::via_keepouts {
    odb::dbObstruction_destroy $obstruction
    incr count
  }
  set ::via_keepouts {}
  return $count
}
