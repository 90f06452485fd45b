proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $master -> flavor]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [iterm_net $inst $pin]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFHx1"
}

# the port that clocks a net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [iterm_net $driver CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [iterm_net $driver A]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The registers of each clock branch are walked together: one clock gate's
# output, or the free clock within one region of the tree (west, north half
# by half, east), since a scan hop between two branches sees their skew as
# hold time. A branch is walked in strips set by its density, and every
# other branch backwards, so that one ends near where the next begins.
proc tree_region {inst} {
  set block [ord::get_db_block]
  set north_west [[$block findInst u_tile_r0_c0] getBBox]
  set north_east [[$block findInst u_tile_r0_c3] getBBox]
  lassign [$inst getLocation] x y
  if {$y > [$north_west yMax]} {
    return [expr {$x < ([$north_west xMin] + [$north_east xMax]) / 2 ? "north_west" : "north_east"}]
  }
  return [expr {$x < [$north_west xMin] ? "west" : "east"}]
}

proc branch_order {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set branches [dict create]
  foreach inst $flops {
    set net [iterm_net $inst CLK]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      set key [$net getName]
    } else {
      set key "[$net getName]:[tree_region $inst]"
    }
    dict lappend branches $key $inst
  }

  set walk {}
  set reverse 0
  foreach key [lsort -dictionary [dict keys $branches]] {
    set members [dict get $branches $key]
    set x_min {}
    set x_max {}
    set y_min {}
    set y_max {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set x_min [expr {$x_min eq "" ? $x : min($x_min, $x)}]
      set x_max [expr {$x_max eq "" ? $x : max($x_max, $x)}]
      set y_min [expr {$y_min eq "" ? $y : min($y_min, $y)}]
      set y_max [expr {$y_max eq "" ? $y : max($y_max, $y)}]
    }
    set area [expr {double($x_max - $x_min + $dbu) * ($y_max - $y_min + $dbu) / $dbu / $dbu}]
    set strip [expr {max(2.0, sqrt($area / [llength $members]))}]
    set keyed {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set column [expr {int(($x - $x_min) / ($strip * $dbu))}]
      lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] [$inst getName] $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
    if {$reverse} {
      set ordered [lreverse $ordered]
    }
    foreach entry $ordered {
      lappend walk [lindex $entry 3]
    }
    set reverse [expr {!$reverse}]
    puts "scan branch $key: [llength $members] registers, strips of [format %.1f $strip] um"
  }
  return $walk
}

proc connect_chain {chain flops} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [iterm_net $inst QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set out [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  } elseif {$old ne "NULL"} {
    # drop a tie cell that drove only this port
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
        break
      }
    }
  }
}

# a chain must not end on the first stage of a synchronizer
proc safe_end {flops} {
  set last [lindex $flops end]
  if {![string match *stage1* [$last getName]]} {
    return $flops
  }
  for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
    if {![string match *stage1* [[lindex $flops $index] getName]]} {
      set swap [lindex $flops $index]
      lset flops $index $last
      lset flops end $swap
      return $flops
    }
  }
  error "every flop of the chain is a synchronizer first stage"
}

# tile-row chains run west to east through the tiles of the row
proc stitch_tile_chains {} {
  set block [ord::get_db_block]
  for {set row 0} {$row < 2} {incr row} {
    for {set k 0} {$k < 4} {incr k} {
      set chain [expr {4 * $row + $k}]
      set previous [port_net "scan_in\[$chain\]"]
      for {set column 0} {$column < 4} {incr column} {
        set tile [$block findInst u_tile_r${row}_c${column}]
        set in [$tile findITerm "scan_in\[$k\]"]
        if {[$in getNet] ne $previous} {
          $in disconnect
          $in connect $previous
        }
        set previous [iterm_net $tile "scan_out\[$k\]"]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "tile_scan_r${row}_c${column}_$k"]
          [$tile findITerm "scan_out\[$k\]"] connect $previous
        }
      }
      set out [$block findBTerm "scan_out\[$chain\]"]
      if {[$out getNet] ne $previous} {
        $out disconnect
        $out connect $previous
      }
    }
  }
}

proc stitch_scan_chains {} {
  set by_clock [dict create clk {} fclk {}]
  foreach inst [scan_flops] {
    set root [clock_root [iterm_net $inst CLK]]
    if {![dict exists $by_clock $root]} {
      error "flop [$inst getName] is clocked from '$root'"
    }
    dict lappend by_clock $root $inst
  }

  # chains 8 to 10 share the clk flops in branch order, chain 11 takes fclk
  set ordered [branch_order [dict get $by_clock clk]]
  set count [llength $ordered]
  for {set part 0} {$part < 3} {incr part} {
    set first [expr {$part * $count / 3}]
    set last [expr {($part + 1) * $count / 3 - 1}]
    connect_chain [expr {8 + $part}] [safe_end [lrange $ordered $first $last]]
  }
  connect_chain 11 [safe_end [branch_order [dict get $by_clock fclk]]]

  stitch_tile_chains
  puts "scan: chains 8 to 10 hold $count clk flops, chain 11 holds [llength [dict get $by_clock fclk]] fclk flops"
}
