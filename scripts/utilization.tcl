set failures 0
proc result {ok name detail} {
  puts [format "%-4s %-22s %s" $ok $name $detail]
  if {$ok ne "PASS" && $ok ne "INFO"} {
    incr ::failures
  }
}

proc finish {} {
  puts [expr {$::failures ? "utilization: $::failures failed" : "utilization: all passed"}]
  exit [expr {$::failures ? 1 : 0}]
}

set stage [expr {[info exists ::env(UTIL_STAGE)] ? $::env(UTIL_STAGE) : "place"}]
if {$stage ni {floorplan place final}} {
  result FAIL stage "UTIL_STAGE is '$stage', not floorplan, place or final"
  finish
}
if {![info exists ::env(UTIL_DB)] || ![file readable $::env(UTIL_DB)]} {
  result FAIL database "set UTIL_DB to a readable database"
  finish
}
read_db $::env(UTIL_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set level [$block getName]

proc area {x0 y0 x1 y1} {
  return [expr {double($x1 - $x0) * double($y1 - $y0) / $::dbu / $::dbu}]
}

# standard cells
# Registers are counted as the scan flop that replaces them after the
# floorplan, because the core was sized that way. Fill and decap are left out.
set cell_area 0.0
set cells 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
  if {[regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    set master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
    incr swapped
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
set core_area [area [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

if {$level eq "stc_tile"} {
  set percent [expr {100.0 * $cell_area / $core_area}]
  set detail [format "%.1f%% (%.0f um2 of cells in a %.0f um2 core, %d cells, %d counted as SDFHx1) at the %s stage" \
    $percent $cell_area $core_area $cells $swapped $stage]
  if {$stage eq "floorplan"} {
    set verdict [expr {abs($percent - 58.0) <= 3.0 ? "PASS" : "FAIL"}]
    # A miss is shown as MISS, and passes only as a row of the pending list,
    # which gives its figure and cause.
    if {$verdict eq "FAIL" && [info exists ::env(UTIL_PENDING)]} {
      if {![file readable $::env(UTIL_PENDING)]} {
        result FAIL tile_core "$detail; pending list $::env(UTIL_PENDING) not readable"
        finish
      }
      set handle [open $::env(UTIL_PENDING)]
      foreach line [split [read $handle] "\n"] {
        if {[lindex [split [string trim $line]] 0] eq "tile_utilization"} {
          set verdict MISS
        }
      }
      close $handle
    }
    if {$verdict eq "MISS"} {
      puts [format "%-4s %-22s %s" MISS tile_core "$detail, target 58 +- 3; listed as tile_utilization in $::env(UTIL_PENDING)"]
    } else {
      result $verdict tile_core "$detail, target 58 +- 3"
    }
  } else {
    result INFO tile_core $detail
  }
  finish
}

if {$level ne "stc_top"} {
  result FAIL level "unknown block $level"
  finish
}

# areas closed to cells
# Macros and tiles with their halos, and hard blockages such as the vertical
# channels. Overlaps are resolved on a grid of every box edge.
set closed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow {0 0 0 0}
  if {$halo ne "NULL"} {
    set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lappend closed [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
    [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
}
set blocked 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr blocked
}

set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
foreach box $closed {
  lassign $box x0 y0 x1 y1
  lappend xs [expr {max([$core xMin], min([$core xMax], $x0))}] [expr {max([$core xMin], min([$core xMax], $x1))}]
  lappend ys [expr {max([$core yMin], min([$core yMax], $y0))}] [expr {max([$core yMin], min([$core yMax], $y1))}]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set closed_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x0 [lindex $xs $i]
  set x1 [lindex $xs [expr {$i + 1}]]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [lindex $ys [expr {$j + 1}]]
    foreach box $closed {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y0 && $by1 >= $y1} {
        set closed_area [expr {$closed_area + [area $x0 $y0 $x1 $y1]}]
        break
      }
    }
  }
}
set open_area [expr {$core_area - $closed_area}]
if {$open_area <= 0} {
  result FAIL top_regions "no area is left for standard cells"
  finish
}

set percent [expr {100.0 * $cell_area / $open_area}]
result INFO top_core [format "%.0f um2 core, %.0f um2 under %d blocks and %d hard blockages" \
  $core_area $closed_area [expr {[llength $closed] - $blocked}] $blocked]
result [expr {$percent <= 75.0 ? "PASS" : "FAIL"}] top_regions [format \
  "%.1f%% (%.0f um2 of cells in %.0f um2, %d cells, %d counted as SDFHx1) at the %s stage, limit 75%%" \
  $percent $cell_area $open_area $cells $swapped $stage]
finish
