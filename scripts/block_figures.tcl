if {![info exists ::env(FIGURES_DB)] || ![file readable $::env(FIGURES_DB)]} {
  puts stderr "block_figures: set FIGURES_DB to a final database"
  exit 1
}
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc edge_of {box} {
  set die $::die
  if {[$box xMin] == [$die xMin]} {
    return W
  } elseif {[$box xMax] == [$die xMax]} {
    return E
  } elseif {[$box yMax] == [$die yMax]} {
    return N
  } elseif {[$box yMin] == [$die yMin]} {
    return S
  }
  return -
}

puts "block [$block getName], die [microns [$die dx]] x [microns [$die dy]] um"

# signal pins by edge and layer
set pins [dict create]
set supply [dict create]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$term getSigType] in {POWER GROUND}} {
        dict lappend supply "[$term getName] $layer" $box
        continue
      }
      dict incr pins "[edge_of $box] $layer"
      if {[$term getName] in {clk fclk}} {
        set centre [expr {[edge_of $box] in {N S} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
        puts "[$term getName] on edge [edge_of $box], $layer, centre at [microns [expr {$centre / 2}]] um"
      }
    }
  }
}
foreach key [lsort [dict keys $pins]] {
  puts "pins $key: [dict get $pins $key]"
}

# supply pins
dict for {key boxes} $supply {
  set centres {}
  foreach box $boxes {
    lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set box [lindex $boxes 0]
  set centres [lsort -real $centres]
  puts "supply $key: [llength $boxes] shapes [microns [$box getDX]] um wide, x [lindex $centres 0] to [lindex $centres end], y [microns [$box yMin]] to [microns [$box yMax]]"
}

# M5 to M6 supply vias on each tile
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] ne "stc_tile"} {
    continue
  }
  set outline [$inst getBBox]
  set counts {}
  foreach net {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
          incr count
        }
      }
    }
    lappend counts "$net $count"
  }
  puts "supply vias M5-M6 on [$inst getName]: [join $counts {, }]"
}

# scan chains
# A hop may pass hold buffers and port buffers, so the walk goes on through
# every cell with one input and one output until it meets the next SI pin, a
# lockup latch, a tile's scan_in or a scan_out port.
proc passes {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(SDF|DLL)} [$master getName]]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc next_stages {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master]} {
        if {$pin eq "SI"} {
          lappend found [list register $inst]
        }
      } elseif {[string match DLL* $master]} {
        if {$pin eq "D"} {
          lappend found [list latch $inst]
        }
      } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
        if {[string match scan_in* $pin]} {
          lappend found [list tile $iterm]
        }
      } elseif {[passes $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend scan_inputs [$bterm getName]
  }
}
set chained [dict create]
foreach name [lsort -dictionary $scan_inputs] {
  set net [[$block findBTerm $name] getNet]
  set registers 0
  set latches 0
  set tiles {}
  set end "open"
  while {$net ne "NULL"} {
    set stages [next_stages $net]
    if {[llength $stages] != 1} {
      set end "[llength $stages] branches after $registers registers"
      break
    }
    lassign [lindex $stages 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    } elseif {$kind eq "register"} {
      incr registers
      dict set chained [$object getName] 1
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      incr latches
      set net [[$object findITerm Q] getNet]
    } else {
      set inst [$object getInst]
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> index
      lappend tiles "[$inst getName]/$index"
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    }
  }
  set line "chain $name to $end: $registers registers, $latches lockup latches"
  if {[llength $tiles]} {
    append line ", through tile chains [join $tiles {, }]"
  }
  puts $line
}

# registers left off the chains
set registers 0
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr registers
    if {![dict exists $chained [$inst getName]]} {
      incr unchained
    }
  }
}
puts "scan registers: $registers, $unchained on no chain"
