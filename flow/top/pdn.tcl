source flow/top/setup.tcl

read_db $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core mesh, rails to M9
# The M9 straps carry each rail every 25 um, so a bump on a 50 um pitch
# always lands on a strap of its own net. M7 and M8 run at half the pitch of
# run T5, whose tiles read 20.1 mV of drop at their M5 pins (2.88% against
# 2.0%). A hand estimate of that mesh put most of it on the M7 straps between
# M8 crossings.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 6.25
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 6.25
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cuts break V6 spacing between M6 and M7, and the GDS
# wires between M8 and M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# rams: M5 straps over the M4 pins
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $rams -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

# tiles: the core M6 straps land on their M5 pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells stc_tile
add_pdn_connect -grid tiles -layers {M5 M6}

pdngen

# feed points for drop analysis
# one bump per rail every 50 um, VSS offset by half a pitch, each modelled
# as three points 6 um apart on the M9 strap under its 16 um pad
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bump_pitch 50.0
set sources [open $build/power_sources.toml w]
puts $sources "\[power.sources\]"
foreach {net offset} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set straps [lsort -real -unique $straps]
  set points {}
  for {set x $offset} {$x < [$die xMax] / $dbu} {set x [expr {$x + $bump_pitch}]} {
    set nearest [lindex $straps 0]
    foreach strap $straps {
      if {abs($strap - $x) < abs($nearest - $x)} {
        set nearest $strap
      }
    }
    for {set y $offset} {$y < [$die yMax] / $dbu - 8} {set y [expr {$y + $bump_pitch}]} {
      foreach dy {-6 0 6} {
        lappend points [format {["M9", %.3f, %.3f]} $nearest [expr {$y + $dy}]]
      }
    }
  }
  puts $sources "$net = \[[join $points {, }]\]"
}
close $sources

write_db $build/3_pdn.odb
