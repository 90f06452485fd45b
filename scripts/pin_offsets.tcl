set failures 0
set passes 0
proc result {ok name detail} {
  puts [format "%-4s %-44s %s" $ok $name $detail]
  if {$ok eq "PASS"} {
    incr ::passes
  } else {
    incr ::failures
  }
}

proc finish {} {
  if {!$::failures && !$::passes} {
    result FAIL pairs "no mating pair was checked"
  }
  puts [expr {$::failures ? "pin_offsets: $::failures failed of [expr {$::failures + $::passes}]" : "pin_offsets: all $::passes passed"}]
  exit [expr {$::failures ? 1 : 0}]
}

if {![info exists ::env(PINS_DB)] || ![file readable $::env(PINS_DB)]} {
  result FAIL database "set PINS_DB to the top's placed or final database"
  finish
}
read_db $::env(PINS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tile's abstract is the one held in the database, which was read from
# the tile LEF when the top was floorplanned. A LEF given here must match it.
set tiles {}
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set inst [$block findInst u_tile_r${row}_c${column}]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "stc_tile"} {
      result FAIL tiles "u_tile_r${row}_c${column} is missing or not an stc_tile"
      finish
    }
    dict set tiles $row,$column $inst
  }
}
if {[info exists ::env(PINS_TILE_LEF)] && $::env(PINS_TILE_LEF) ne ""} {
  set lef $::env(PINS_TILE_LEF)
  if {![file readable $lef]} {
    result FAIL tile_lef "$lef not found"
    finish
  }
  set master [[dict get $tiles 0,0] getMaster]
  set text [read [open $lef]]
  set size [format "%.3f %.3f" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  if {![regexp {MACRO\s+stc_tile\M.*?SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> width height]} {
    result FAIL tile_lef "$lef holds no stc_tile"
    finish
  }
  set same [expr {[format "%.3f %.3f" $width $height] eq $size}]
  result [expr {$same ? "PASS" : "FAIL"}] tile_lef "$lef gives $width x $height um, database $size um"
}

proc pin_shape {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return {}
  }
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [lsort -unique $layers] [$iterm getNet]]
}

proc bits {inst prefix} {
  set found {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[regexp "^${prefix}(\\\[\\d+\\\])?$" [$mterm getName] -> bit]} {
      lappend found $bit
    }
  }
  return $found
}

# A pair is judged on its offset across the channel, its layers and whether
# one net joins the two pins.
proc check_pair {from out to in axis} {
  set bits [bits $from $out]
  if {![llength $bits]} {
    result FAIL "[$from getName]/$out" "no such pin"
    return
  }
  foreach bit $bits {
    set name "[$from getName]/$out$bit [$to getName]/$in$bit"
    set sender [pin_shape $from $out$bit]
    set receiver [pin_shape $to $in$bit]
    if {![llength $receiver]} {
      result FAIL $name "no mating pin"
      continue
    }
    lassign $sender sx sy slayers snet
    lassign $receiver rx ry rlayers rnet
    set offset [expr {$axis eq "y" ? $ry - $sy : $rx - $sx}]
    set ok [expr {$offset == 0 && $slayers eq $rlayers && [llength $slayers] == 1 && $snet ne "NULL" && $snet eq $rnet}]
    result [expr {$ok ? "PASS" : "FAIL"}] $name [format "d%s %.3f um  %s/%s%s" $axis [expr {double($offset) / $::dbu}] \
      [join $slayers +] [join $rlayers +] [expr {$snet eq "NULL" || $snet ne $rnet ? "  not on one net" : ""}]]
  }
}

# east-west pairs
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 3} {incr column} {
    set west [dict get $tiles $row,$column]
    set east [dict get $tiles $row,[expr {$column + 1}]]
    foreach {out in} {act_out act_in act_ctl_out act_ctl_in res_out res_in pos_out pos_in scan_out scan_in} {
      check_pair $west $out $east $in y
    }
  }
}

# north-south pairs
for {set column 0} {$column < 4} {incr column} {
  set north [dict get $tiles 0,$column]
  set south [dict get $tiles 1,$column]
  foreach {out in} {wgt_out wgt_in wgt_vld_out wgt_vld_in} {
    check_pair $north $out $south $in x
  }
}
finish
