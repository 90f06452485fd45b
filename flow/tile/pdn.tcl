source flow/common/openroad.tcl
set build $::env(TILE_BUILD)

read_libraries SS
read_db $build/2_floorplan.odb
read_sdc constraints/stc_tile.func.sdc

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid
# The M5 straps are the tile's supply pins. The top joins them from M6, so no
# layer above M5 is used here.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# reports
set report $build/reports/3_pdn
tee -file $report.area.txt {report_design_area}
tee -quiet -file $report.timing.txt {report_checks -path_delay max -format full_clock_expanded -digits 1}
tee -file $report.timing.txt -append {report_wns -digits 1}
tee -file $report.timing.txt -append {report_tns -digits 1}

write_db $build/3_pdn.odb
