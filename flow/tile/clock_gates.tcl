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
