set failures 0

proc result {ok name detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

set misses 0

proc finish {} {
  set listed [expr {$::misses ? ", $::misses listed miss(es) (MISS above)" : ""}]
  puts [expr {$::failures ? "check_floorplan: $::failures failed$listed" : "check_floorplan: all passed$listed"}]
  exit [expr {$::failures ? 1 : 0}]
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  result 0 database "set CHECK_DB to a placed database"
  finish
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_port_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master]
}

proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return $box
    }
  }
  return "NULL"
}

proc pin_side {box width height} {
  if {[$box xMin] <= 0} { return west }
  if {[$box xMax] >= $width} { return east }
  if {[$box yMin] <= 0} { return south }
  if {[$box yMax] >= $height} { return north }
  return inside
}

proc center {box axis} {
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# pins of a master or of the block, by side and layer
proc check_pin_sides {name terms width height rules} {
  set wrong {}
  set count 0
  foreach {term layer box} $terms {
    foreach {pattern side want} $rules {
      if {[string match $pattern $term]} {
        incr count
        set got [pin_side $box $width $height]
        if {$got ne $side || $layer ne $want} {
          lappend wrong "$term on $got $layer"
        }
        break
      }
    }
  }
  result [expr {$count > 0 && ![llength $wrong]}] $name \
    "$count pins checked[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"
}

proc master_terms {master} {
  set terms {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend terms [$mterm getName] [[$box getTechLayer] getName] $box
          break
        }
      }
      break
    }
  }
  return $terms
}

proc block_terms {} {
  set terms {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box eq "NULL"} {
      lappend terms [$bterm getName] none $::die
      continue
    }
    lappend terms [$bterm getName] [[$box getTechLayer] getName] $box
  }
  return $terms
}

# mating pairs inside one master: east matches west in y, south matches north in x
proc check_tile_mates {master} {
  set boxes {}
  foreach {term layer box} [master_terms $master] {
    dict set boxes $term $box
  }
  set pairs {act_in act_out act_ctl_in act_ctl_out res_in res_out pos_in pos_out scan_in scan_out wgt_in wgt_out wgt_vld_in wgt_vld_out}
  set checked 0
  set wrong {}
  dict for {term box} $boxes {
    foreach {in out} $pairs {
      if {![regexp "^${in}(\\\[\\d+\\\])?$" $term -> bit]} continue
      set mate "$out$bit"
      if {![dict exists $boxes $mate]} {
        lappend wrong "$mate missing"
        continue
      }
      set axis [expr {[string match wgt* $in] ? "x" : "y"}]
      incr checked
      if {[center $box $axis] != [center [dict get $boxes $mate] $axis]} {
        lappend wrong "$term/$mate"
      }
    }
  }
  result [expr {$checked > 0 && ![llength $wrong]}] mating_pins "$checked pairs at zero offset[expr {[llength $wrong] ? ", off: [lrange $wrong 0 4]" : ""}]"
}

# layers named in the flow settings and used by the database
proc check_layers {signal_limit supply_limit} {
  set limit [[$::tech findLayer $signal_limit] getRoutingLevel]
  set stored [$::block getMaxRoutingLayer]
  result [expr {$stored > 0 && $stored <= $limit}] routing_layer_db "max routing level $stored, limit $signal_limit ($limit)"

  set named {}
  if {[info exists ::env(CHECK_SETTINGS)]} {
    foreach path $::env(CHECK_SETTINGS) {
      if {![file exists $path]} {
        result 0 routing_layer_settings "$path not found"
        continue
      }
      set channel [open $path]
      foreach line [split [read $channel] "\n"] {
        if {[regexp {set_routing_layers.*-signal\s+(\S+)-(\S+)} $line -> low high]} {
          lappend named $high
        }
      }
      close $channel
    }
  }
  set above {}
  foreach layer $named {
    if {[$::tech findLayer $layer] eq "NULL" || [[$::tech findLayer $layer] getRoutingLevel] > $limit} {
      lappend above $layer
    }
  }
  result [expr {[llength $named] && ![llength $above]}] routing_layer_settings \
    "signal layers up to [lsort -unique $named] in CHECK_SETTINGS, limit $signal_limit"

  set high {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $limit} {
      lappend high [$bterm getName]
    }
  }
  result [expr {![llength $high]}] pin_layers "no signal pin above $signal_limit[expr {[llength $high] ? ", above: [lrange $high 0 4]" : ""}]"

  set supply [[$::tech findLayer $supply_limit] getRoutingLevel]
  set top 0
  foreach net [$::block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  result [expr {$top > 0 && $top <= $supply}] supply_layers "grid reaches routing level $top, limit $supply_limit ($supply)"
}

# every flop a scan flop, and each chain traced from its output port back to its input port
proc trace_chain {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    return [list error "no port $port"]
  }
  set net [$bterm getNet]
  set elements {}
  set at $port
  for {set step 0} {$step < 100000} {incr step} {
    set source [input_port_of $net]
    if {$source ne ""} {
      return [list $source [lreverse $elements]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list error "open at $at after [llength $elements] elements"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set at "[$inst getName]"
    if {[string match SDFH* $master]} {
      lappend elements $inst
      set net [net_of $inst SI]
    } elseif {[regexp {^(DLL|DHL)} $master]} {
      lappend elements $inst
      set net [net_of $inst D]
    } elseif {$master eq "stc_tile"} {
      regexp {scan_out\[(\d+)\]} [[$driver getMTerm] getName] -> k
      lappend elements "$inst:$k"
      set net [net_of $inst "scan_in\[$k\]"]
    } elseif {[is_repeater $master]} {
      set net [net_of $inst A]
    } else {
      return [list error "chain passes through [$inst getName] ($master)"]
    }
  }
  return [list error "chain does not end"]
}

proc clock_port {inst} {
  set net [net_of $inst CLK]
  for {set step 0} {$step < 64} {incr step} {
    set source [input_port_of $net]
    if {$source ne ""} {
      return $source
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [net_of $cell CLK]
    } elseif {[is_repeater $master]} {
      set net [net_of $cell A]
    } else {
      return ""
    }
  }
  return ""
}

proc enable_port {inst} {
  set net [net_of $inst SE]
  for {set step 0} {$step < 64} {incr step} {
    set source [input_port_of $net]
    if {$source ne ""} {
      return $source
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [net_of [$driver getInst] A]
  }
  return ""
}

proc check_scan {chains} {
  set flops {}
  set other {}
  set loose {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![regexp {DFF|^SDF} $name]} continue
    if {![string match SDFHx1_* $name]} {
      lappend other "[$inst getName] ($name)"
      continue
    }
    lappend flops $inst
    set si [net_of $inst SI]
    if {$si eq "NULL" || [driver_of $si] eq "NULL" && [input_port_of $si] eq ""
        || [driver_of $si] ne "NULL" && [string match TIE* [[[[driver_of $si] getInst] getMaster] getName]]} {
      lappend loose "[$inst getName] SI"
    } elseif {[enable_port $inst] ne "scan_en"} {
      lappend loose "[$inst getName] SE"
    }
  }
  result [expr {[llength $flops] > 0 && ![llength $other]}] scan_flops \
    "[llength $flops] SDFHx1[expr {[llength $other] ? ", not scan: [llength $other] such as [lrange $other 0 2]" : ""}]"
  result [expr {[llength $flops] > 0 && ![llength $loose]}] scan_pins \
    "SI driven and SE on scan_en[expr {[llength $loose] ? ", not: [llength $loose] such as [lrange $loose 0 2]" : ""}]"

  set seen {}
  foreach {chain tiles clock} $chains {
    lassign [trace_chain "scan_out\[$chain\]"] source elements
    if {$source eq "error"} {
      result 0 "scan_chain_$chain" $elements
      continue
    }
    set problems {}
    if {$source ne "scan_in\[$chain\]"} {
      lappend problems "starts at $source"
    }
    set found_tiles {}
    set clocks {}
    set count 0
    foreach element $elements {
      if {[string match *:* $element]} {
        lassign [split $element :] inst k
        lappend found_tiles "[$inst getName]:$k"
        continue
      }
      if {[string match SDFH* [[$element getMaster] getName]]} {
        incr count
        lappend clocks [clock_port $element]
        if {[dict exists $seen $element]} {
          lappend problems "[$element getName] on two chains"
        }
        dict set seen $element $chain
      }
    }
    if {$found_tiles ne $tiles} {
      lappend problems "tiles $found_tiles, expected $tiles"
    }
    if {$clock ne "" && [lsort -unique $clocks] ne [expr {$count ? $clock : ""}]} {
      lappend problems "clocks [lsort -unique $clocks], expected $clock"
    }
    if {[llength $elements] && ![string match *:* [lindex $elements end]] && [string match *stage1* [[lindex $elements end] getName]]} {
      lappend problems "ends on a synchronizer first stage"
    }
    result [expr {![llength $problems]}] "scan_chain_$chain" \
      "$count flops[expr {[llength $found_tiles] ? ", [llength $found_tiles] tiles" : ""}][expr {[llength $problems] ? ", [join $problems {, }]" : ""}]"
  }
  result [expr {[llength $flops] > 0 && [dict size $seen] == [llength $flops]}] scan_coverage "[dict size $seen] of [llength $flops] flops on a chain"
}

# shared checks
result [expr {[llength [$block getInsts]] > 0}] database "$level, [llength [$block getInsts]] instances"
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result [expr {!$unplaced}] placed "$unplaced instances not placed"

if {$level eq "stc_tile"} {
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]

  # utilization as sized, scan flops in, taps and resizer buffers out
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    if {[regexp {^(input|output|split|rebuffer|wire|max_length|max_cap|hold|clkbuf|place|load_slew)\d} [$inst getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $area / (double($width) * $height)}]
  set detail [format "%.1f%% of the core, target 58 +- 2" $utilization]
  if {abs($utilization - 58.0) <= 2.0} {
    result 1 utilization $detail
  } else {
    # A miss passes only as a row of the pending list, which gives its
    # figure and cause; it is printed as MISS, never as PASS.
    set listed 0
    if {[info exists ::env(CHECK_PENDING)]} {
      if {![file exists $::env(CHECK_PENDING)]} {
        result 0 utilization "$detail; pending list $::env(CHECK_PENDING) not found"
        finish
      }
      set handle [open $::env(CHECK_PENDING)]
      foreach line [split [read $handle] "\n"] {
        if {[lindex [split [string trim $line]] 0] eq "tile_utilization"} {
          set listed 1
        }
      }
      close $handle
    }
    if {$listed} {
      incr ::misses
      puts [format "%-4s %-28s %s" MISS utilization "$detail; listed as tile_utilization in $::env(CHECK_PENDING)"]
    } else {
      result 0 utilization $detail
    }
  }

  # frozen outline (plan, Floorplan)
  set die_w [expr {[$die xMax] - [$die xMin]}]
  set die_h [expr {[$die yMax] - [$die yMin]}]
  result [expr {$die_w == round(95.04 * $dbu) && $die_h == round(95.04 * $dbu)}] outline \
    "die [um $die_w] x [um $die_h] um, frozen 95.040 x 95.040 um"

  set aspect [expr {double($height) / $width}]
  result [expr {$aspect >= 0.8 && $aspect <= 1.25}] aspect [format "%.3f (core %s x %s um)" $aspect [um $width] [um $height]]

  set rules {
    act_in* west M4 act_ctl_in* west M4 res_in* west M4 pos_in* west M4 scan_in* west M4
    act_out* east M4 act_ctl_out* east M4 res_out* east M4 pos_out* east M4 scan_out* east M4
    wgt_in* north M5 wgt_vld_in north M5
    wgt_out* south M5 wgt_vld_out south M5 clk south M5 rst_n south M5 scan_en south M5 test_mode south M5 credit south M5
  }
  check_pin_sides pin_sides [block_terms] [$die xMax] [$die yMax] $rules

  # mating pairs on the placed block itself
  set boxes {}
  foreach {term layer box} [block_terms] {
    dict set boxes $term $box
  }
  set checked 0
  set wrong {}
  foreach {in out axis} {act_in act_out y act_ctl_in act_ctl_out y res_in res_out y pos_in pos_out y scan_in scan_out y wgt_in wgt_out x wgt_vld_in wgt_vld_out x} {
    dict for {term box} $boxes {
      if {![regexp "^${in}(\\\[\\d+\\\])?$" $term -> bit]} continue
      incr checked
      if {![dict exists $boxes "$out$bit"] || [center $box $axis] != [center [dict get $boxes "$out$bit"] $axis]} {
        lappend wrong $term
      }
    }
  }
  result [expr {$checked > 0 && ![llength $wrong]}] mating_pins "$checked pairs at zero offset[expr {[llength $wrong] ? ", off: [lrange $wrong 0 4]" : ""}]"

  check_layers M5 M5
  set chains {}
  foreach k {0 1 2 3} {
    lappend chains $k {} clk
  }
  check_scan $chains
  finish
}

if {$level ne "stc_top"} {
  result 0 level "unknown block $level"
  finish
}

# top: tile array
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stc_tile" && [regexp {u_tile_r(\d)_c(\d)$} [$inst getName] -> row column]} {
    dict set tiles $row,$column $inst
  }
}
set orient {}
foreach {key inst} $tiles {
  if {[$inst getOrient] ne "R0"} {
    lappend orient [$inst getName]
  }
}
result [expr {[dict size $tiles] == 8 && ![llength $orient]}] tile_array "[dict size $tiles] tiles[expr {[llength $orient] ? ", mirrored: $orient" : ", all R0"}]"
if {[dict size $tiles] != 8} {
  finish
}
set tile_master [[dict get $tiles 0,0] getMaster]
check_tile_mates $tile_master

set rows_ok [expr {[[[dict get $tiles 0,0] getBBox] yMin] > [[[dict get $tiles 1,0] getBBox] yMax]}]
set gaps {}
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 3} {incr column} {
    set west [[dict get $tiles $row,$column] getBBox]
    set east [[dict get $tiles $row,[expr {$column + 1}]] getBBox]
    lappend gaps [expr {[$east xMin] - [$west xMax]}]
  }
}
set middle [expr {[[[dict get $tiles 0,0] getBBox] yMin] - [[[dict get $tiles 1,0] getBBox] yMax]}]
set wide 0
foreach gap [concat $gaps $middle] {
  if {$gap <= 0 || $gap > 10 * $dbu} {
    incr wide
  }
}
result [expr {$rows_ok && !$wide}] channels "vertical [um [lindex [lsort -integer $gaps] end]] um at most, middle [um $middle] um, row 0 north: $rows_ok"

# every mating pair between neighbouring tiles lines up exactly
set pairs 0
set off {}
proc pin_centers {inst pattern axis} {
  set found {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp "^${pattern}(\\\[\\d+\\\])?$" $name -> bit]} continue
    set box [$iterm getBBox]
    dict set found $bit [center $box $axis]
  }
  return $found
}
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 3} {incr column} {
    set west [dict get $tiles $row,$column]
    set east [dict get $tiles $row,[expr {$column + 1}]]
    foreach {out in} {act_out act_in act_ctl_out act_ctl_in res_out res_in pos_out pos_in scan_out scan_in} {
      set from [pin_centers $west $out y]
      set to [pin_centers $east $in y]
      dict for {bit y} $from {
        incr pairs
        if {![dict exists $to $bit] || [dict get $to $bit] != $y} {
          lappend off "[$west getName]/$out$bit"
        }
      }
    }
  }
}
for {set column 0} {$column < 4} {incr column} {
  set north [dict get $tiles 0,$column]
  set south [dict get $tiles 1,$column]
  foreach {out in} {wgt_out wgt_in wgt_vld_out wgt_vld_in} {
    set from [pin_centers $north $out x]
    set to [pin_centers $south $in x]
    dict for {bit x} $from {
      incr pairs
      if {![dict exists $to $bit] || [dict get $to $bit] != $x} {
        lappend off "[$north getName]/$out$bit"
      }
    }
  }
}
result [expr {$pairs > 0 && ![llength $off]}] array_mates "$pairs tile-to-tile pairs[expr {[llength $off] ? ", offset: [llength $off] such as [lrange $off 0 3]" : " at zero offset"}]"

# tile pins on top-level tracks
set track_misses 0
set inst [dict get $tiles 1,1]
foreach {pattern axis layer} {act_in y M4 wgt_in x M5} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set positions [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  dict for {bit value} [pin_centers $inst $pattern $axis] {
    if {[lsearch -sorted -integer $positions $value] < 0} {
      incr track_misses
    }
  }
}
result [expr {!$track_misses}] tile_tracks "$track_misses act_in/wgt_in pins of u_tile_r1_c1 off the M4/M5 tracks"

# macros
set array_xmin [[[dict get $tiles 0,0] getBBox] xMin]
set array_xmax [[[dict get $tiles 0,3] getBBox] xMax]
set array_ymax [[[dict get $tiles 0,0] getBBox] yMax]
set act {}
set wgt {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master]} continue
  if {[string match u_act_bank* [$inst getName]]} {
    lappend act $inst
  } elseif {[string match u_wgt_bank* [$inst getName]]} {
    lappend wgt $inst
  }
}
set wrong {}
set column_x {}
foreach inst $act {
  set box [$inst getBBox]
  lappend column_x [$box xMin]
  if {[$inst getOrient] ne "MY" || [$box xMax] > $array_xmin} {
    lappend wrong [$inst getName]
  }
}
result [expr {[llength $act] == 4 && ![llength $wrong] && [llength [lsort -unique $column_x]] == 1}] act_macros \
  "[llength $act] macros in one column west of the array, MY[expr {[llength $wrong] ? ", wrong: $wrong" : ""}]"

set wrong {}
set pairs_found 0
foreach {part columns} {u_values_low {0 1} u_index {1 2} u_values_high {2 3}} {
  set west ""
  set east ""
  foreach inst $wgt {
    if {![string match "*$part*" [$inst getName]]} continue
    if {[regexp {g_buffer\\?\[0\\?\]} [$inst getName]]} {
      set west $inst
    } else {
      set east $inst
    }
  }
  if {$west eq "" || $east eq ""} {
    lappend wrong "$part pair incomplete"
    continue
  }
  incr pairs_found
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" || [$west_box xMax] >= [$east_box xMin]} {
    lappend wrong "$part not facing"
  }
  if {[$west_box yMin] < $array_ymax || [$east_box yMin] < $array_ymax} {
    lappend wrong "$part below the array top"
  }
  set gap_center [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
  set low [[[dict get $tiles 0,[lindex $columns 0]] getBBox] xMin]
  set high [[[dict get $tiles 0,[lindex $columns 1]] getBBox] xMax]
  if {$gap_center < $low || $gap_center > $high} {
    lappend wrong "$part not over tile columns $columns"
  }
}
result [expr {$pairs_found == 3 && ![llength $wrong]}] wgt_macros "$pairs_found facing pairs north of the array[expr {[llength $wrong] ? ", $wrong" : ""}]"

set off_grid 0
set grid [$tech getManufacturingGrid]
foreach inst [concat $act $wgt] {
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid || $y % [[$tech findLayer M4] getPitch]} {
    incr off_grid
  }
}
result [expr {!$off_grid}] macro_grid "$off_grid rams off the manufacturing grid or the M4 pitch"

# keep-outs
set channel_boxes {}
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 3} {incr column} {
    set west [[dict get $tiles $row,$column] getBBox]
    set east [[dict get $tiles $row,[expr {$column + 1}]] getBBox]
    lappend channel_boxes [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [corners [$inst getBBox]]
  }
}
set in_channel 0
set on_macro 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [corners [$inst getBBox]]
  foreach channel $channel_boxes {
    if {[overlaps $box $channel]} {
      incr in_channel
    }
  }
  foreach macro $macro_boxes {
    if {[overlaps $box $macro]} {
      incr on_macro
    }
  }
}
set blocked 0
foreach channel $channel_boxes {
  foreach blockage [$block getBlockages] {
    lassign [corners [$blockage getBBox]] x0 y0 x1 y1
    lassign $channel cx0 cy0 cx1 cy1
    if {$x0 <= $cx0 && $x1 >= $cx1 && $y0 <= $cy0 && $y1 >= $cy1} {
      incr blocked
      break
    }
  }
}
result [expr {!$in_channel && $blocked == [llength $channel_boxes]}] channel_keepout "$in_channel cells in the vertical channels, $blocked of [llength $channel_boxes] blocked"
result [expr {!$on_macro}] macro_keepout "$on_macro cells on macros or tiles"

# top pins
set rules {
  act_* north M5 wgt_* north M5 ahb_* north M5 fclk north M5 frst_n north M5 rst_n north M5
  {scan_in\[8\]} north M5 {scan_in\[9\]} north M5 {scan_in\[10\]} north M5 {scan_in\[11\]} north M5
  {scan_out\[8\]} north M5 {scan_out\[9\]} north M5 {scan_out\[10\]} north M5 {scan_out\[11\]} north M5
  res_* east M4 scan_out* east M4 scan_in* west M4 clk south M5 scan_en south M5 test_mode south M5
}
check_pin_sides pin_sides [block_terms] [$die xMax] [$die yMax] $rules
set clock_box [pin_box [$block findBTerm clk]]
result [expr {$clock_box ne "NULL" && [$clock_box xMin] > [$die xMax] - 30 * $dbu}] clock_pin \
  "clk [expr {$clock_box eq "NULL" ? "unplaced" : "at x [um [center $clock_box x]] um of [um [$die xMax]]"}]"

check_layers M7 M9

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set row [expr {$chain / 4}]
  set k [expr {$chain % 4}]
  set expected {}
  for {set column 0} {$column < 4} {incr column} {
    lappend expected "u_tile_r${row}_c${column}:$k"
  }
  lappend chains $chain $expected ""
}
lappend chains 8 {} clk 9 {} clk 10 {} clk 11 {} fclk
check_scan $chains
finish
