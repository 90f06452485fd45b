# slow and fast corners, macros in both
# The rams have a typical view alone, which stands in at both corners.
proc read_corner_libs {} {
  source $::platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner kit} {slow SS fast FF} {
    foreach lib [liberty_files $kit] {
      read_liberty -corner $corner $lib
    }
    foreach ram $::rams {
      read_liberty -corner $corner $::platform/lib/NLDM/$ram.lib
    }
    read_liberty -corner $corner $::tile_views/stc_tile_$kit.lib
  }
}

# the tile's own insertion, from its view's clock tree path
proc tile_internal_latency {kit} {
  set text [read [open $::tile_views/stc_tile_$kit.lib]]
  set pin [string range $text [string first {pin("clk")} $text] end]
  regexp {min_clock_tree_path.*?values\("([-\d.]+)"\)} $pin -> low
  regexp {max_clock_tree_path.*?values\("([-\d.]+)"\)} $pin -> high
  return [list $low $high]
}
