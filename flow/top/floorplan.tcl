source flow/top/setup.tcl
source flow/top/scan.tcl

read_design_views
read_verilog $build/1_synth.v
link_design stc_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

proc master_of {name} {
  return [[ord::get_db] findMaster $name]
}

# placement grids
set tech [[ord::get_db] getTech]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch [[$tech findLayer M4] getPitch]
set m5_pitch [[$tech findLayer M5] getPitch]

# tile origins sit on the M5 tracks in x and on M4 tracks and rows in y,
# so every tile pin lands on a top-level track
set x_grid [lcm $site_width $m5_pitch]
set y_grid [lcm $row_height $m4_pitch]

# sizes from the views
set tile [master_of stc_tile]
set tile_width [$tile getWidth]
set tile_height [$tile getHeight]
set value_ram [master_of fakeram7_256x256]
set act_index_ram [master_of fakeram_256x64]
set wgt_index_ram [master_of fakeram_256x128]
set value_width [$value_ram getWidth]
set value_height [$value_ram getHeight]

# margins
set edge [um 2.16]
set channel_limit [um 10]
set west_band [um 44]
set east_band [um 22]
set south_band [um 8.64]
set feeder_band [um 19.44]

# tile array
set pitch_x [snap_down [expr {$tile_width + $channel_limit}] $x_grid]
set pitch_y [snap_down [expr {$tile_height + $channel_limit}] $y_grid]
set array_width [expr {3 * $pitch_x + $tile_width}]
set array_height [expr {$pitch_y + $tile_height}]

set array_x [snap_up [expr {$edge + $value_width + $west_band}] $x_grid]
set array_y [snap_up [expr {$edge + $south_band}] $y_grid]
set core_top [snap_up [expr {$array_y + $array_height + $feeder_band + $value_height}] $y_grid]
set core_right [snap_up [expr {$array_x + $array_width + $east_band}] $site_width]
set die_width [expr {$core_right + $edge}]
set die_height [expr {$core_top + $edge}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [to_um $die_width] [to_um $die_height]] \
  -core_area [list [to_um $edge] [to_um $edge] [to_um $core_right] [to_um $core_top]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

puts [format "die %.3f x %.3f um, tile %.3f x %.3f um, pitch %.3f x %.3f um, channels %.3f x %.3f um" \
  [to_um $die_width] [to_um $die_height] [to_um $tile_width] [to_um $tile_height] \
  [to_um $pitch_x] [to_um $pitch_y] [to_um [expr {$pitch_x - $tile_width}]] [to_um [expr {$pitch_y - $tile_height}]]]

# tiles, row 0 to the north
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "stc_tile"} continue
  if {![regexp {u_tile_r(\d)_c(\d)$} [$inst getName] -> row column]} {
    error "tile [$inst getName] does not follow u_tile_r<row>_c<column>"
  }
  $inst setOrient R0
  $inst setLocation [expr {$array_x + $column * $pitch_x}] [expr {$array_y + (1 - $row) * $pitch_y}]
  $inst setPlacementStatus FIRM
  incr tiles
}
if {$tiles != 8} {
  error "found $tiles tiles, expected 8"
}

proc place_ram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc find_rams {pattern master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      if {[regexp {g_buffer\\?\[(\d)\\?\]} [$inst getName] -> buffer]} {
        dict set found $buffer $inst
      }
    }
  }
  if {[dict size $found] != 2} {
    error "expected one $master per buffer for $pattern, found [dict size $found]"
  }
  return $found
}

# west strip: activation banks stacked from the south core edge, flush with
# the west one, mirrored so that their pins face the array. Abutted rams put
# a pin on the shared edge against the neighbour's M4 obstruction, so each
# pair is kept one gap apart.
set act_values [find_rams u_act_bank* fakeram7_256x256]
set act_index [find_rams u_act_bank* fakeram_256x64]
set ram_gap [um 2.16]
set y $edge
set below ""
set ram_gaps {}
foreach inst [list [dict get $act_index 0] [dict get $act_values 0] [dict get $act_values 1] [dict get $act_index 1]] {
  place_ram $inst $edge $y MY
  incr y [expr {[[$inst getMaster] getHeight] + $ram_gap}]

  # The rows in a gap reach no strap, since the core grid stops at the rams'
  # halo, and cells placed there drew 4.5% of static drop (run T4). They are
  # kept empty.
  if {$below ne ""} {
    set right [expr {max([[$below getBBox] xMax], [[$inst getBBox] xMax])}]
    lappend ram_gaps [odb::dbBlockage_create $block $edge [[$below getBBox] yMax] $right [[$inst getBBox] yMin]]
  }
  set below $inst
}

# north strip: facing pairs flush with the north core edge, buffer 0 mirrored
# on the west of each pair; neighbouring pairs abut back to back
set pair_center(low) [expr {$array_x + ($pitch_x + $tile_width) / 2}]
set pair_center(index) [expr {$array_x + (3 * $pitch_x + $tile_width) / 2}]
set pair_center(high) [expr {$array_x + 2 * $pitch_x + ($pitch_x + $tile_width) / 2}]
set wgt_index_width [$wgt_index_ram getWidth]
set pair_gap [expr {$pitch_x - $value_width - $wgt_index_width}]
set ram_y [expr {$core_top - $value_height}]
foreach {part pattern master} {
  low   *u_wgt_bank*u_values_low*  fakeram7_256x256
  index *u_wgt_bank*u_index*       fakeram_256x128
  high  *u_wgt_bank*u_values_high* fakeram7_256x256
} {
  set pair [find_rams $pattern $master]
  set width [[master_of $master] getWidth]
  set center $pair_center($part)
  place_ram [dict get $pair 0] [expr {$center - $pair_gap / 2 - $width}] $ram_y MY
  place_ram [dict get $pair 1] [expr {$center + $pair_gap / 2}] $ram_y R0
}
puts [format "weight pairs: gap %.3f um, rams at y %.3f um" [to_um $pair_gap] [to_um $ram_y]]

# The core grid stops 1 um short of the rams, so the rows just below the
# north rams reach no M5 strap, and cells there read 3.27% of drop on VSS
# (run T5). Six rows below each ram are kept empty.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $rams} continue
  set box [$inst getBBox]
  if {[$box yMin] != $ram_y} continue
  lappend ram_gaps [odb::dbBlockage_create $block [expr {[$box xMin] - [um 1]}] [expr {$ram_y - [um 1.62]}] \
    [expr {[$box xMax] + [um 1]}] $ram_y]
}

# The rows that begin beside a north ram reach their first M5 strap only
# several microns in, and the input and hold buffers of the weight ports that
# the placer put at the start of the top rows beside a ram read 16.2 mV of
# drop on VDD (2.31%, run T6), against about 2 mV two microns further down.
# The first 13 um of the top ten rows beside each north ram are kept empty.
set ram_side [um 13]
set ram_top_rows [um 2.7]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $rams} continue
  set box [$inst getBBox]
  if {[$box yMin] != $ram_y} continue
  set ram_top [$box yMax]
  lappend ram_gaps [odb::dbBlockage_create $block [expr {max($edge, [$box xMin] - $ram_side)}] \
    [expr {$ram_top - $ram_top_rows}] [$box xMin] $ram_top]
  lappend ram_gaps [odb::dbBlockage_create $block [$box xMax] [expr {$ram_top - $ram_top_rows}] \
    [expr {min($core_right, [$box xMax] + $ram_side)}] $ram_top]
}

# vertical channels between tiles take no cells
for {set row 0} {$row < 2} {incr row} {
  set low [expr {$array_y + (1 - $row) * $pitch_y}]
  for {set column 0} {$column < 3} {incr column} {
    set left [expr {$array_x + $column * $pitch_x + $tile_width}]
    odb::dbBlockage_create $block $left $low [expr {$left + $pitch_x - $tile_width}] [expr {$low + $tile_height}]
  }
}

# rows and taps
# a halo of half a channel in x removes the short rows between tiles, and
# leaves the same width of routing room at the ram pins
set halo_x [to_um [expr {($pitch_x - $tile_width + 1) / 2}]]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y 0.27

# tapcell cuts the rows under the blockages beside the rams but leaves their
# end and tap cells there, outside any row
set stray 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach gap $ram_gaps {
    set area [$gap getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      odb::dbInst_destroy $inst
      incr stray
      break
    }
  }
}
puts "removed $stray end and tap cells beside the rams"

# pins
proc line_up {ports layer side start step} {
  set length 0.096
  set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($::dbu)}]
  set position $start
  foreach port $ports {
    switch $side {
      north {set location [list $position [to_um $::die_height]]; set size [list $width $length]}
      south {set location [list $position 0]; set size [list $width $length]}
      east  {set location [list [to_um $::die_width] $position]; set size [list $length $width]}
      west  {set location [list 0 $position]; set size [list $length $width]}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
  return $position
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc on_track {value offset pitch} {
  return [expr {$offset + ceil(($value - $offset) / $pitch) * $pitch}]
}

# north edge, west of the weight rams: fabric side, then the compute reset
# and top chains beside the sequencer, then the activation port over the pruner
set step 0.192
set x [on_track 4.0 0.012 0.048]
set ahb [concat fclk frst_n ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
  [bus ahb_hwdata 32] ahb_hready ahb_hreadyout ahb_hresp [bus ahb_hrdata 32] scan_in\[11\] scan_out\[11\]]
set x [line_up $ahb M5 north $x $step]
set sequencer [list rst_n scan_in\[8\] scan_out\[8\] scan_in\[9\] scan_out\[9\] scan_in\[10\] scan_out\[10\]]
set x [line_up $sequencer M5 north [expr {$x + 1.0}] $step]
# The weight handshake sits beside the sequencer, which alone takes
# wgt_valid and drives wgt_ready. At the head of the weight bus, over the
# index pair, wgt_valid ran about 195 um west to the sequencer: 130 ps of
# port, wire and repeater before its first gate, and after the clock tree
# stage of trial N6 the worst setup path (-39.4 ps) ran from it into
# u_sequencer.wgt_left[6].
set x [line_up {wgt_valid wgt_ready} M5 north [expr {$x + 1.0}] $step]
set act [concat act_valid act_ready [bus act_data 256]]
set x [on_track [expr {max($x + 1.0, [to_um $array_x] - 256 * $step)}] 0.012 0.048]
line_up $act M5 north $x $step

# north edge, weight data over the gap of the index pair
set wgt [bus wgt_data 256]
set x [on_track [expr {[to_um $pair_center(index)] - 128 * $step}] 0.012 0.048]
line_up $wgt M5 north $x $step

# east edge: results beside the drain, centred on the array's north edge
# The drain's slot file and fill counts, which res_ready steers, sit in the
# north-east corner between the weight rams (y = 246 to 254 um in trial N8)
# and its output registers just below it (y = 210 to 227 um). Centred on the
# array (y = 98 um), the port left res_ready about 270 um of wire to the
# counts, and after N8's clock tree stage the worst setup paths, -22.4 ps
# into res_data, ran from it.
set res [concat res_valid res_ready [bus res_data 128]]
set y [on_track [expr {[to_um [expr {$array_y + $array_height}]] - 65 * $step}] 0.012 0.048]
line_up $res M4 east $y $step

# tile-row chains enter and leave at the height of their tile row
for {set row 0} {$row < 2} {incr row} {
  set middle [to_um [expr {$array_y + (1 - $row) * $pitch_y + $tile_height / 2}]]
  set chains {}
  foreach k {0 1 2 3} {
    lappend chains scan_in\[[expr {4 * $row + $k}]\]
  }
  line_up $chains M4 west [on_track $middle 0.012 0.048] 0.384
  set chains {}
  foreach k {0 1 2 3} {
    lappend chains scan_out\[[expr {4 * $row + $k}]\]
  }
  line_up $chains M4 east [on_track [expr {$middle - 30}] 0.012 0.048] 0.384
}

# south edge: test controls under the middle of the array, clock at the
# south-east corner
set x [on_track [to_um [expr {$array_x + $array_width / 2}]] 0.012 0.048]
line_up {scan_en test_mode} M5 south $x 0.384
line_up {clk} M5 south [on_track [to_um [expr {$die_width - [um 12]}]] 0.012 0.048] $step

# scan flops in place of the plain ones
swap_scan_flops

write_db $build/2_floorplan.odb
