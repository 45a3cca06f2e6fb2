# bma floorplan: die, tile rows, SRAM block, rows, taps, keep-outs, pins

source [file join [file dirname [info script]] .. common.tcl]

read_verilog $build_dir/synth.v
link_design bma
read_constraints floorplan_sdc.txt

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Macros
set tile_master [$db findMaster bma_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_master [$db findMaster fakeram_256x64]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set tiles [get_cells -filter "ref_name == bma_tile" *]
set srams [get_cells -filter "ref_name == fakeram_256x64" *]
set tiles_per_row [expr {[llength $tiles] / 2}]
set srams_per_column [expr {[llength $srams] / 2}]

# Cell area after the scan swap
# Flip-flops are counted as the scan flip-flops that replace them after the
# floorplan, so that the logic area is sized for the swapped netlist. The
# spare cells are counted apart, so that the outline and the logic area
# stay those that the logic alone sized.
set cell_area 0.0
set spare_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match u_spares.* [$inst getName]]} {
    set spare_area [expr {$spare_area + [master_area $master]}]
    continue
  }
  set master_name [$master getName]
  foreach {flop twin} $scan_flops {
    if {[string match ${flop}_* $master_name]} {
      set master [$db findMaster [string map [list $flop $twin] $master_name]]
      incr flop_count
    }
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Heights
# Each tile row keeps a margin of whole cell rows between it and the die
# edge for the clock and test-signal repeaters.
set south_y [expr {$core_margin + [snap_up [expr {$margin - $core_margin}] $row_height]}]
set north_y [expr {$south_y + $tile_height + $channel}]
set core_top [expr {$core_margin + [snap_up [expr {$north_y + $tile_height + $margin - 2 * $core_margin}] $row_height]}]
set die_height [expr {$core_top + $core_margin}]

# Top region width
# The SRAM block is two columns of memories either side of their channel.
# The region is at least that wide, and wider where the logic needs more
# room than the rows above the south margin leave beside the memories.
set block_width [expr {2 * $sram_width + $sram_channel}]
set block_height [expr {$srams_per_column * $sram_height + ($srams_per_column - 1) * $sram_gap}]
set sram_keepout [expr {[llength $srams] * ($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo)}]
set logic_needed [expr {$cell_area / $logic_utilization}]
set region_width [expr {$block_width + 2 * $sram_side}]
set region_rows_height [expr {$core_top - $south_y}]
if {$region_width * $region_rows_height - $sram_keepout < $logic_needed} {
  set region_width [expr {($logic_needed + $sram_keepout) / $region_rows_height}]
}
set region_width [expr {$core_margin + [snap_up [expr {$region_width - $core_margin}] $site_width]}]

# Die
set tile_x0 [expr {$region_width + $channel}]
set tile_pitch [expr {$tile_width + $channel}]
set rows_end [expr {$tile_x0 + $tiles_per_row * $tile_pitch - $channel}]
set core_right [expr {$core_margin + [snap_up [expr {$rows_end + $east_margin - 2 * $core_margin}] $site_width]}]
set die_width [expr {$core_right + $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Tiles
# Tiles 1 to 8 run west to east in the north row. Tiles 9 to 16 come back
# east to west in the south row, mirrored about the vertical axis, so that
# every dn_ edge faces the next tile's up_ edge.
foreach inst $tiles {
  set name [get_full_name $inst]
  regexp {g_tile\\?\[(\d+)\\?\]} $name -> index
  if {$index < $tiles_per_row} {
    set x [expr {$tile_x0 + $index * $tile_pitch}]
    set y $north_y
    set orientation R0
  } else {
    set x [expr {$tile_x0 + (2 * $tiles_per_row - 1 - $index) * $tile_pitch}]
    set y $south_y
    set orientation MY
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# SRAM block
# The memories have all their pins on one edge, so the west column is
# mirrored to face the channel. Bank 0 takes the west column and bank 1 the
# east one, with the fine memories at the north end, next to the logic.
# Each memory's obstruction covers M1 to M4 whole, and M4 wants 72 nm
# beside wide metal, both to the next memory's obstruction and to its lowest
# pin, which lies 48 nm above its edge. The memories of a column therefore
# stand two M4 pitches apart.
set sram_x0 [expr {($region_width - $block_width) / 2}]
set sram_rows {coarse fine_post fine_pre}
foreach inst $srams {
  set name [get_full_name $inst]
  regexp {u_(coarse|fine_post|fine_pre)(\d)} $name -> kind bank
  set y [expr {$south_y + [lsearch $sram_rows $kind] * ($sram_height + $sram_gap)}]
  if {$bank == 0} {
    set x $sram_x0
    set orientation MY
  } else {
    set x [expr {$sram_x0 + $sram_width + $sram_channel}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows
# Rows stay only in the top region and in the north and south margins, so
# that no cell can ever stand in a channel or in the east turn.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
set rows_bottom $south_y
set rows_top $north_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bma_tile"} {
    set rows_top [expr {max($rows_top, [microns [[$inst getBBox] yMax]])}]
  }
}
set region_sites [expr {int(round(($region_width - $core_margin) / $site_width))}]
foreach row [$block getRows] {
  set y_low [microns [[$row getBBox] yMin]]
  if {$y_low < $rows_bottom - 1e-3 || $y_low >= $rows_top} {
    continue
  }
  set origin [$row getOrigin]
  set first_site [expr {int(round(([microns [lindex $origin 0]] - $core_margin) / $site_width))}]
  set sites_west [expr {$region_sites - $first_site}]
  if {$sites_west < [$row getSiteCount]} {
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set site [$row getSite]
    odb::dbRow_destroy $row
    if {$sites_west > 0} {
      odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites_west $spacing
    }
  }
}
# East of the SRAM block
# The rows between the east memories and the region's edge are 0.5 um long.
# No spare cluster fits there, and their cells would stand over 20 um from
# the reserve in the channel, so they are taken out.
set sram_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set sram_east [expr {max($sram_east, [microns [[$inst getBBox] xMax]])}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box xMin]] >= $sram_east && [microns [$box yMax]] <= $south_y + $block_height + $macro_halo} {
    odb::dbRow_destroy $row
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Margins
# Only the trunk repeaters, placed by hand, and the repeaters of the tiles'
# test nets stand in the margins. The blockages here and over the reserve
# are soft, because a hard one makes the fixed taps in its rows illegal.
create_blockage -soft -region [list 0 0 $die_width $south_y]
create_blockage -soft -region [list $region_width $rows_top $die_width $die_height]

# Logic area
# The rows of the top region above the south margin hold the top's own cells
# at the planned utilization. What they have over that is a reserve strip on
# top of the SRAM block, kept for the repeaters and hold buffers to come.
set block_top [expr {$south_y + $block_height + $macro_halo}]
set strip_area [expr {($region_width - $core_margin) * $row_height}]
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x_low [microns [$box xMin]]
  if {$x_low < $region_width && [microns [$box yMin]] >= $south_y} {
    set width [expr {min([microns [$box xMax]], $region_width) - $x_low}]
    set free_area [expr {$free_area + $width * $row_height}]
  }
}
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    if {[microns [$box xMin]] < $region_width && [microns [$box yMin]] >= $south_y} {
      set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
    }
  }
}
set row_taps [expr {$tap_area * $strip_area / $free_area}]
set spare [expr {$free_area - ($cell_area + $tap_area) / $logic_utilization}]
set reserve_rows [expr {int(floor($spare / ($strip_area - $row_taps / $logic_utilization)))}]
set reserve_rows [expr {max(0, min($reserve_rows, int(($core_top - $block_top) / $row_height) - 1))}]
set logic_bottom [expr {$block_top + $reserve_rows * $row_height}]
if {$reserve_rows > 0} {
  create_blockage -soft -region [list 0 $block_top $region_width $logic_bottom]
}
set logic_area [expr {$free_area - $reserve_rows * $strip_area}]
set logic_taps [expr {$tap_area - $reserve_rows * $row_taps}]
set utilization [expr {($cell_area + $logic_taps) / $logic_area}]

# ECO reserve
# The top region gets the staggered grid, and each margin one line of
# clusters for the repeaters of the tiles' test nets (doc/floorplan.rst).
# The margin lines keep to the two rows next to the die edge, clear of the
# clock trunk in the margins' middle rows.
source $flow_dir/spares.tcl
puts "spare ties: [tie_spare_inputs] extra tie cells removed"
set region_box [list $core_margin $south_y $region_width $core_top]
set spare_pitch_y [expr {($core_top - $south_y) / $spare_grid_rows}]
set sites [spare_sites $region_box [expr {($region_width - $core_margin) / 2}] $spare_pitch_y]
set edge_band [expr {4 * $row_height}]
set south_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$core_margin + $edge_band}]]
lappend sites {*}[spare_sites $south_box $spare_margin_pitch $edge_band]
set north_box [list $region_width [expr {$core_top - $edge_band}] [expr {$die_width - $core_margin}] $core_top]
lappend sites {*}[spare_sites $north_box $spare_margin_pitch $edge_band]
set clusters [place_spare_clusters $sites]
set reserve_utilization [expr {($cell_area + $spare_area + $logic_taps) / $logic_area}]

# Version cells
# The eight tie cells of ID[15:8] stand in one row beside the register
# file, bit 0 to the west, so that a bit can take another cell's value by a
# change of metal alone.
set version_cells {}
for {set bit 0} {$bit < 8} {incr bit} {
  set found NULL
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "u_regfile.g_version\\\[$bit\\\].u_cell.*u_tie" $name]} { set found $inst }
  }
  if {$found eq "NULL"} { error "version cells: bit $bit has no tie cell" }
  lappend version_cells $found
}
set version_width 0
foreach inst $version_cells { incr version_width [[$inst getMaster] getWidth] }
set version_site [cluster_site {*}$version_place $version_width]
if {![llength $version_site]} { error "version cells: no free site near $version_place" }
place_row $version_cells {*}$version_site

# Each version cell's net is held as it is. The placement's repair of tie
# fan-out otherwise moves some of a bit's loads onto a new tie, which a
# change of the version cell's metal would not reach (bits 0 and 2 on
# release 1.5's first layout).
foreach inst $version_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { $net setDoNotTouch 1 }
  }
}

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pins
# Each interface's pins stand one pin pitch apart on the tracks of their
# layer, and interfaces are a group gap apart. The input stream starts at
# the south end of the west edge above the SRAM block, next to the memories
# that it writes, and the output stream is centred in the rest of the edge.
# The APB starts at the north-west corner, clk stands over the SRAM channel
# with rst_n beside it, and the test pins follow.
proc interface_pins {names} {
  set pins {}
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] ne "NULL"} {
      lappend pins $name
      continue
    }
    set bits {}
    foreach port [get_ports -quiet $name\[*\]] {
      regexp {\[(\d+)\]$} [get_full_name $port] -> bit
      lappend bits $bit
    }
    if {![llength $bits]} { error "pin plan: no port $name" }
    foreach bit [lsort -integer $bits] { lappend pins $name\[$bit\] }
  }
  return $pins
}

proc track_grid {layer axis} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPattern$axis 0] origin count step
  list [microns $origin] [microns $step]
}

proc on_track {position grid} {
  lassign $grid origin step
  expr {$origin + ceil(($position - $origin) / $step - 1e-6) * $step}
}

# Places the pins from a start on the edge and returns the next free track
proc place_edge_pins {pins edge start} {
  set layer [dict get [list west $::pin_layer_horizontal north $::pin_layer_vertical] $edge]
  set grid [track_grid $layer [dict get {west Y north X} $edge]]
  set pitch [expr {$::pin_pitch_tracks * [lindex $grid 1]}]
  set position [on_track $start $grid]
  foreach pin $pins {
    if {$edge eq "west"} {
      set location [list [expr {$::pin_depth / 2}] $position]
      set size [list $::pin_depth $::pin_width]
    } else {
      set location [list $position [expr {$::die_height - $::pin_depth / 2}]]
      set size [list $::pin_width $::pin_depth]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
  }
  return [expr {$position - $pitch}]
}

lassign $west_interfaces input_stream output_stream
set input_pins [interface_pins $input_stream]
set output_pins [interface_pins $output_stream]
set stream_low [expr {$block_top + $pin_corner_avoidance}]
set stream_high [expr {$die_height - $pin_corner_avoidance}]
set input_end [place_edge_pins $input_pins west $stream_low]
set pitch_y [expr {$pin_pitch_tracks * [lindex [track_grid $pin_layer_horizontal Y] 1]}]
set output_length [expr {([llength $output_pins] - 1) * $pitch_y}]
set output_start [expr {($input_end + $pin_group_gap + $stream_high - $output_length) / 2}]
set output_end [place_edge_pins $output_pins west $output_start]
if {$output_end > $stream_high} { error "pin plan: the output stream ends at $output_end, beyond $stream_high" }

lassign $north_interfaces apb core test
set north_end [expr {min($die_width * $north_pin_share, $region_width) - $pin_corner_avoidance}]
set apb_end [place_edge_pins [interface_pins $apb] north $pin_corner_avoidance]
set clk_x [on_track [expr {$region_width / 2}] [track_grid $pin_layer_vertical X]]
if {$apb_end + $pin_group_gap > $clk_x} { error "pin plan: the APB pins end at $apb_end, too close to clk at $clk_x" }
set core_end [place_edge_pins [interface_pins $core] north $clk_x]
set test_end [place_edge_pins [interface_pins $test] north [expr {$core_end + $pin_group_gap}]]
if {$test_end > $north_end} { error "pin plan: the test pins end at $test_end, beyond $north_end" }
set placed [llength [concat $input_pins $output_pins [interface_pins [concat $apb $core $test]]]]
if {$placed != [llength [get_ports *]]} { error "pin plan: $placed pins placed for [llength [get_ports *]] ports" }

# Pin keep-outs
# Each blockage is one side of a notch's frame.
source $flow_dir/top/notches.tcl
set blockages 0
foreach pin [signal_pin_boxes $block] {
  lassign $pin layer x0 y0 x1 y1
  lassign [pin_notch $x0 $y0 $x1 $y1 $die_width $die_height] n0 m0 n1 m1
  set frame [list [expr {max(0.0, $n0 - $pin_notch_frame)}] [expr {max(0.0, $m0 - $pin_notch_frame)}] \
    [expr {min($die_width, $n1 + $pin_notch_frame)}] [expr {min($die_height, $m1 + $pin_notch_frame)}]]
  lassign $frame f0 g0 f1 g1
  incr blockages [add_blockages $block $layer \
    [list [list $f0 $g0 $f1 $m0] [list $f0 $m1 $f1 $g1] [list $f0 $m0 $n0 $m1] [list $n1 $m0 $f1 $m1]]]
}
puts "pin keep-outs: $blockages routing blockages"

# Figures
set figures [open $build_dir/reports/floorplan.txt w]
foreach {name value} [list \
  tile_width_um $tile_width tile_height_um $tile_height \
  sram_width_um $sram_width sram_height_um $sram_height \
  die_width_um $die_width die_height_um $die_height \
  region_width_um $region_width block_width_um $block_width block_height_um $block_height \
  south_row_y_um $south_y north_row_y_um $north_y first_tile_x_um $tile_x0 tile_pitch_um $tile_pitch \
  east_margin_um [expr {$die_width - $rows_end}] \
  cell_area_after_swap_um2 $cell_area flops $flop_count logic_tap_area_um2 $logic_taps \
  logic_bottom_um $logic_bottom reserve_rows $reserve_rows logic_area_um2 $logic_area \
  start_utilization_pct [expr {100 * $utilization}] \
  spare_clusters $clusters spare_area_um2 $spare_area \
  start_utilization_with_reserve_pct [expr {100 * $reserve_utilization}]] {
  puts $figures [format "%s %.3f" $name $value]
}
close $figures
puts [exec cat $build_dir/reports/floorplan.txt]

save_stage 1_floorplan 1
