source flow/top/setup.tcl
set view $::env(TOP_VIEW)
file mkdir $build/views

# abstract
if {$view eq "lef"} {
  read_design_views
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $build/views/stc_top.lef
  exit
}

# timing model
# As for the tile, one corner a session and no driving cell.
source $platform/liberty_suppressions.tcl
foreach lib [liberty_files $view] {
  read_liberty $lib
}
foreach ram $rams {
  read_liberty $platform/lib/NLDM/$ram.lib
}
read_liberty $tile_views/stc_tile_$view.lib
read_db $build/6_final.odb
set views_without_driver 1
set ::clock_tree_built 1
read_sdc constraints/stc_top.func.sdc
read_spef $build/6_final.spef
write_timing_model -library_name stc_top_$view -cell_name stc_top $build/views/stc_top_$view.lib
