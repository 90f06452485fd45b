source flow/common/openroad.tcl
set build $::env(TILE_BUILD)
set view $::env(TILE_VIEW)
file mkdir $build/views

# abstract
if {$view eq "lef"} {
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $build/views/stc_tile.lef
  exit
}

# timing model
# One corner is loaded per session, because with several the model of every
# corner takes the slow clock-to-output. The driving cell is left out of the
# constraints, so that it is not counted into every arc.
read_libraries $view
read_db $build/6_final.odb
set views_without_driver 1
set ::clock_tree_built 1
read_sdc constraints/stc_tile.func.sdc
read_spef $build/6_final.spef
write_timing_model -library_name stc_tile_$view -cell_name stc_tile $build/views/stc_tile_$view.lib
