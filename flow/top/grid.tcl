# power grid of record, drawn by the final route stage (flow/top/reroute.tcl)
# on the ECO rounds' placement before any signal is routed
# M1 to M7 are those of flow/top/pdn.tcl. M8 and M9 are 2 um straps, the
# deck's widest, at 6 and 8 um per net, so that each 16 um bump pad lands on
# two or three M9 straps of its net.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name rams -voltage_domains CORE -macro -cells $rams -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

define_pdn_grid -name tiles -voltage_domains CORE -macro -cells stc_tile
add_pdn_connect -grid tiles -layers {M5 M6}

pdngen

# tile feed straps
# The drop analysis hands a tile's current to the middle of each of its M5
# pin straps, 0.12 um wide. The core M6 straps cross them every 5.4 um, up
# to 2.7 um away, and in T22 that last stretch of pin made about half of the
# tile's 22.1 mV on VDD. One M6 strap per net and tile row runs through the
# middle of the pins, with the vias of the core grid at each crossing.
proc find_via {net bottom top} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} {
        return $via
      }
    }
  }
  error "grid: $net has no $bottom to $top via to copy"
}

proc strap_centres {net layer} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  return $centres
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set strap_width [expr {round(0.288 * $dbu)}]
set strap_shift [expr {round(0.384 * $dbu)}]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "stc_tile"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] $inst
}
set feed_vias 0
foreach name {VDD VSS} shift [list 0 $strap_shift] {
  set net [$block findNet $name]
  set wire [lindex [$net getSWires] 0]
  set v5 [find_via $net M5 M6]
  set v6 [find_via $net M6 M7]
  set m7_straps [strap_centres $net M7]
  dict for {row insts} $rows {
    set pins {}
    foreach inst $insts {
      if {[$inst getOrient] ne "R0"} {
        error "grid: [$inst getName] is not placed unmirrored"
      }
      lassign [$inst getLocation] origin_x origin_y
      foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
        foreach geometry [$mpin getGeometry] {
          lappend pins [list [expr {$origin_x + [$geometry xMin]}] [expr {$origin_y + [$geometry yMin]}] \
            [expr {$origin_x + [$geometry xMax]}] [expr {$origin_y + [$geometry yMax]}]]
        }
      }
    }
    lassign [lindex $pins 0] - pin_low - pin_high
    set y [expr {($pin_low + $pin_high) / 2 + $shift}]
    set x_low [tcl::mathfunc::min {*}[lmap rect $pins {lindex $rect 0}]]
    set x_high [tcl::mathfunc::max {*}[lmap rect $pins {lindex $rect 2}]]
    odb::dbSBox_create $wire $m6 $x_low [expr {$y - $strap_width / 2}] $x_high [expr {$y + $strap_width / 2}] STRIPE
    foreach rect $pins {
      odb::dbSBox_create $wire $v5 [expr {([lindex $rect 0] + [lindex $rect 2]) / 2}] $y STRIPE
      incr feed_vias
    }
    foreach strap $m7_straps {
      lassign $strap x y_low y_high
      if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
        odb::dbSBox_create $wire $v6 $x $y STRIPE
        incr feed_vias
      }
    }
  }
}
puts "grid: [dict size $rows] tile rows, $feed_vias feed vias"
