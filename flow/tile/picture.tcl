proc write_boxes {file} {
  set block [ord::get_db_block]
  set handle [open $file w]
  set die [$block getDieArea]
  puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
      SDFH* { set kind register }
      DLL* { set kind latch }
      ICG* { set kind clock_gate }
      TAPCELL* { set kind tap }
      FILL* - DECAP* { continue }
      BUF* - CLKBUF* { set kind buffer }
      default { set kind logic }
    }
    set box [$inst getBBox]
    puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $handle "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  close $handle
}
