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

# Registers are dealt to the chains in bands from south to north. Each band is
# walked west to east in strips, up one strip and down the next, and leaves
# through a lockup latch that holds the last bit for the low phase of the clock.
proc scan_stitch {chains clock scan_in scan_out {strip 2.0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
  set clock_net [[$block findBTerm $clock] getNet]

  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend registers [list $inst $x $y]
    }
  }
  set registers [lsort -integer -index 2 $registers]
  set total [llength $registers]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set keyed {}
    foreach entry [lrange $registers $first $last] {
      lassign $entry inst x y
      set column [expr {int($x / ($strip * $dbu))}]
      lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    # chain
    set previous [[$block findBTerm "$scan_in\[$chain\]"] getNet]
    foreach entry $ordered {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # lockup latch
    set latch [odb::dbInst_create $block $latch_master "${scan_out}_lockup_$chain"]
    $latch setLocation {*}[[lindex $ordered end 2] getLocation]
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $clock_net

    # The RTL ties the scan outputs low. The tie and its buffers are removed,
    # so that the latch alone drives the port.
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
    [$latch findITerm Q] connect $net
    puts "scan chain $chain: [llength $ordered] registers"
  }
  global_connect
}
