proc svg_box {channel box fill {opacity 1.0}} {
  set scale $::picture_scale
  set height $::picture_height
  set x [expr {[$box xMin] * $scale}]
  set y [expr {$height - [$box yMax] * $scale}]
  set w [expr {max(0.5, ([$box xMax] - [$box xMin]) * $scale)}]
  set h [expr {max(0.5, ([$box yMax] - [$box yMin]) * $scale)}]
  puts $channel [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" fill-opacity="%.2f"/>} $x $y $w $h $fill $opacity]
}

# die, blockages, macros, cells by unit and pins, 2 pixels a micron
proc write_layout_svg {path} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set ::picture_scale [expr {2.0 / [$block getDbUnitsPerMicron]}]
  set ::picture_height [expr {[$die yMax] * $::picture_scale}]
  set colors {
    u_pruner #d62728 u_act_feeder #ff7f0e u_act_bank #8c564b u_wgt_feeder #2ca02c
    u_wgt_bank #17becf u_sequencer #9467bd u_ahb_regs #e377c2 u_drain #bcbd22
  }
  set channel [open $path w]
  puts $channel [format {<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">} \
    [expr {[$die xMax] * $::picture_scale}] $::picture_height]
  svg_box $channel $die #ffffff
  foreach blockage [$block getBlockages] {
    svg_box $channel [$blockage getBBox] #bbbbbb 0.6
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      svg_box $channel $box #fff3b0 0.5
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      svg_box $channel [$inst getBBox] [expr {[$master getName] eq "stc_tile" ? "#c6dbef" : "#fdd0a2"}]
      continue
    }
    if {![$inst isPlaced]} continue
    set fill #555555
    if {[string match TAPCELL* [$master getName]]} {
      set fill #dddddd
    }
    foreach {unit color} $colors {
      if {[string match $unit* [$inst getName]]} {
        set fill $color
      }
    }
    svg_box $channel [$inst getBBox] $fill
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        svg_box $channel $box #000000
      }
    }
  }
  puts $channel "</svg>"
  close $channel
}
