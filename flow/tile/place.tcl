source flow/common/openroad.tcl
source flow/tile/scan.tcl
set build $::env(TILE_BUILD)

read_libraries SS
read_db $build/3_pdn.odb
read_sdc constraints/stc_tile.func.sdc
source $platform_dir/setRC.tcl

set_dont_use $dont_use_cells

# The constraints hold scan enable and test mode low. They are freed until the
# reports, so that repair buffers the scan enable tree, which it skips on a
# constant net.
unset_case_analysis [get_ports {scan_en test_mode}]

# scan registers
scan_swap scan_en

# global placement
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.66}]
global_placement -timing_driven -density $density
estimate_parasitics -placement

# port buffers
# Every switching port gets its own buffer, so the tile's edge timing does not
# depend on the cells behind the pin.
buffer_ports -inputs -outputs
repair_design

# scan chains
scan_stitch 4 clk scan_in scan_out

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
set report $build/reports/4_place
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
tee -file $report.area.txt {report_design_area}
tee -file $report.timing.txt {report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1}
tee -quiet -file $report.timing.txt -append {report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end -digits 1}
tee -file $report.slack.txt {report_wns -digits 1}
tee -file $report.slack.txt -append {report_tns -digits 1}
tee -quiet -file $report.drv.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# picture
set block [ord::get_db_block]
set handle [open $report.boxes w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    SDFH* { set kind register }
    DLL* { set kind latch }
    ICG* { set kind clock_gate }
    TAPCELL* { set kind tap }
    BUF* { set kind buffer }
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

write_db $build/4_place.odb
