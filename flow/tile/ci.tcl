source flow/common/openroad.tcl
source flow/tile/scan.tcl
set build $::env(TILE_BUILD)

read_libraries SS
read_db $build/3_pdn.odb
read_sdc constraints/stc_tile.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

proc floating_supplies {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr count
      }
    }
  }
  return $count
}

set failures {}

# supplies as built
# They are judged before placement, because the scan steps connect supplies
# again and would hide a cell that the grid stage left floating.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}
set floating [floating_supplies]
if {$floating} {
  lappend failures "$floating supply pins unconnected"
}

# placement
scan_swap scan_en
global_placement -density 0.66
scan_stitch 4 clk scan_in scan_out
estimate_parasitics -placement

# constraints
if {![check_setup -verbose -no_clock -unconstrained_endpoints -no_output_delay -multiple_clock -generated_clocks -loops]} {
  lappend failures "unconstrained or unclocked endpoints"
}

# supplies after placement
set floating [floating_supplies]
if {$floating} {
  lappend failures "$floating supply pins unconnected after placement"
}

# cells
# Only kit cells may stand in the tile, each centred in the core. A block
# master would be a macro or an unresolved module, and a tile holds neither.
set block [ord::get_db_block]
set core [$block getCoreArea]
set illegal 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outside [expr {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]}]
  if {[$master isBlock] || ![string match *_ASAP7_75t_* [$master getName]] || $outside} {
    puts "illegal cell [$inst getName] ([$master getName])"
    incr illegal
  }
}
if {$illegal} {
  lappend failures "$illegal illegal cells"
}

report_design_area
report_wns -digits 1
report_tns -digits 1

# The shift constraints are read last, only so that a name they miss shows in
# the log. OpenSTA stops their clock at the clock gates that test mode opens.
read_sdc constraints/stc_tile.shift.sdc

if {[llength $failures]} {
  puts "tile-flow-ci: [join $failures {, }]"
  exit 1
}
puts "tile-flow-ci: clean"
