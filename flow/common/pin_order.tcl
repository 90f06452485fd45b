source flow/common/platform.tcl

# one line a pin: edge, layer, position along the edge in um, name
read_db $::env(PIN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
set lines {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
      } else {
        set edge south
        set along $x
      }
      lappend lines [list $edge $layer [format %.3f [expr {double($along) / $scale}]] [$term getName]]
    }
  }
}
set handle [open $::env(PIN_ORDER) w]
foreach line [lsort -index 0 [lsort -index 2 -real $lines]] {
  puts $handle [join $line " "]
}
close $handle
