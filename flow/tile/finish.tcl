source flow/common/openroad.tcl
set build $::env(TILE_BUILD)

read_libraries SS
read_db $build/6_3_eco.odb

# fill
# Each threshold flavour has its own implant, and a gap beside a cell is
# filled from that cell's flavour.
set fill_cells {}
foreach flavour {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches from the database.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef

tee -file $build/reports/6_final.area.txt {report_design_area}
