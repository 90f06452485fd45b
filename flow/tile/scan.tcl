# DFFHQNx1 and SDFHx1 differ in pin count, which dbInst swapMaster refuses
# (ODB-0045), so each register is rebuilt under its own name on the scan master.
proc scan_swap {enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx1_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> flavour]} {
      continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
    $scan setLocation {*}$location
    if {$status ne "NONE"} {
      $scan setPlacementStatus $status
    }
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr count
  }
  global_connect
  puts "scan swap: $count registers"
}

# Removes the cells that drove only this net, back to the first shared net.
proc sweep_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      return
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# The registers are grouped by the clock net at their clock pin: the free
# clock or one clock gate's output. A scan hop between two gated branches
# sees their skew as hold time, which in the first routed tile took a hold
# buffer on most SI pins, so each group is walked on its own and the chains
# cross from one branch to the next only at group boundaries. Each group is
# walked west to east in strips, up one strip and down the next, with the
# strip width set by the group's density; every other group is walked back
# from east to west so that one group ends near where the next begins. The
# walk is cut into equal chains, and each chain leaves through a lockup latch
# that holds the last bit for the low phase of the clock, and a buffer at the
# port.
proc scan_stitch {chains clock scan_in scan_out} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set clock_net [[$block findBTerm $clock] getNet]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }

  set walk {}
  set reverse 0
  foreach name [lsort -dictionary [dict keys $groups]] {
    set members [dict get $groups $name]
    set strip [expr {max(2.0, sqrt($core_area / [llength $members]))}]
    set keyed {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set column [expr {int($x / ($strip * $dbu))}]
      lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    if {$reverse} {
      set ordered [lreverse $ordered]
    }
    foreach entry $ordered {
      lappend walk [lindex $entry 2]
    }
    set reverse [expr {!$reverse}]
    puts "scan group $name: [llength $members] registers, strips of [format %.1f $strip] um"
  }
  set total [llength $walk]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set ordered [lrange $walk $first $last]

    # chain
    set previous [[$block findBTerm "$scan_in\[$chain\]"] getNet]
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # lockup latch
    set latch [odb::dbInst_create $block $latch_master "${scan_out}_lockup_$chain"]
    $latch setLocation {*}[[lindex $ordered end] getLocation]
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $clock_net
    set latched [odb::dbNet_create $block "${scan_out}_lockup_${chain}_q"]
    [$latch findITerm Q] connect $latched

    # The RTL ties the scan outputs low. The tie and its buffers are removed,
    # so that the latch alone drives the port, through a buffer at its pin.
    set port [$block findBTerm "$scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    sweep_dead_drivers $tied
    set name [$port getName]
    if {[$block findNet $name] ne "NULL"} {
      set name "${name}_scan"
    }
    set net [odb::dbNet_create $block $name]
    $port connect $net
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    set buffer [odb::dbInst_create $block $buffer_master "${scan_out}_buffer_$chain"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $latched
    [$buffer findITerm Y] connect $net
    puts "scan chain $chain: [llength $ordered] registers"
  }
  global_connect
}
