# bma_tile floorplan: outline, rows, tracks, pins, taps

source [file join [file dirname [info script]] .. common.tcl]

read_verilog $build_dir/synth.v
link_design $design
read_constraints floorplan_sdc.txt

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {name} {
  set master [$::db findMaster $name]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Cell area after the scan swap
# Each flop is counted as its scan twin, each chain gains a lockup latch and
# loses the tie cell that holds its scan_out low in the netlist. The spare
# cells are counted apart, so that the outline stays the one that the
# logic alone sized.
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set area [master_area $name]
  if {[string match u_spares.* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  foreach {flop twin} $scan_flops {
    if {[string match ${flop}_* $name]} {
      set area [master_area [string map [list $flop $twin] $name]]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
set cell_area [expr {$cell_area + $scan_chains * ([master_area $lockup_cell] - [master_area TIELOx1_ASAP7_75t_R])}]

# Outline
lassign $tile_core core_w core_h
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_w + 2 * $core_margin_x}] [expr {$core_h + 2 * $core_margin_y}]] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_w}] [expr {$core_margin_y + $core_h}]]
source $platform_dir/openRoad/make_tracks.tcl
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -tap_prefix TAP_ -endcap_prefix PHY_EDGE_
set taps 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} { set taps [expr {$taps + [master_area $tap_cell]}] }
}

set die_w [expr {$core_w + 2 * $core_margin_x}]
set die_h [expr {$core_h + 2 * $core_margin_y}]
set start_utilization [expr {($cell_area + $taps) / ($core_w * $core_h)}]

# Block outline that follows: the 46 um top region and a 6 um channel, eight
# tiles at the tile width plus 6 um, and the 10 um east turn less the last
# channel; two rows, the 6 um channel between them and two 5 um margins.
set block_w [expr {46 + 6 + 8 * ($die_w + 6) - 6 + 10}]
set block_h [expr {2 * $die_h + 6 + 2 * 5}]

# Routing layers
# The tile owns M1 to M5. M1 holds the cells' pins and rails, so signals
# route on M2 to M5, and the top routes over the tile from M6 up.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Edge pins
# Every up_ pin lies on the west edge and its dn_ twin on the east edge at the
# same height, so that in the N row and in the mirrored FN row each hop runs
# straight across the 6 um channel to the facing pin. The bus pairs are spread
# evenly over the height in bus order from the top. Scan pair j stands in the
# middle of the band of the tile that chain j stitches, one eighth of the
# height each from the south.
set pairs {{up_rst dn_rst}}
foreach bus {strm_valid strm_sol strm_eol} { lappend pairs [list up_$bus dn_$bus] }
foreach {bus width} {strm_pre 32 strm_post 32} {
  for {set bit 0} {$bit < $width} {incr bit} { lappend pairs [list up_${bus}\[$bit\] dn_${bus}\[$bit\]] }
}
lappend pairs {up_seed_valid dn_seed_valid}
foreach {bus width} {seed_ks 11 seed_offset 8} {
  for {set bit 0} {$bit < $width} {incr bit} { lappend pairs [list up_${bus}\[$bit\] dn_${bus}\[$bit\]] }
}
lappend pairs {up_res_valid dn_res_valid}
set lane_bits [llength [get_ports {up_res_lane[*]}]]
foreach {bus width} [list res_sad 14 res_lane $lane_bits] {
  for {set bit 0} {$bit < $width} {incr bit} { lappend pairs [list up_${bus}\[$bit\] dn_${bus}\[$bit\]] }
}
lappend pairs {up_res_err dn_res_err}

set pin_track 0.048
set span [expr {$die_h - 2 * $edge_pin_margin}]
set step [expr {floor($span / ([llength $pairs] - 1) / $pin_track) * $pin_track}]
set top_y [expr {$die_h - $edge_pin_margin}]
set index 0
foreach pair $pairs {
  lassign $pair west east
  set y [expr {$top_y - $index * $step}]
  place_pin -pin_name $west -layer $edge_pin_layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer $edge_pin_layer -location [list $die_w $y] -force_to_die_boundary
  incr index
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set y [expr {$core_margin_y + ($chain + 0.5) * $core_h / $scan_chains}]
  set y [expr {$top_y - (round(($top_y - $y) / $step) + 0.5) * $step}]
  place_pin -pin_name scan_in\[$chain\] -layer $edge_pin_layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer $edge_pin_layer -location [list $die_w $y] -force_to_die_boundary
}

# Centre pins
# The top drops clk onto M5 at the centre from an M7 wire off the margin
# trunk. scan_en and test_mode sit beside it and are reached the same way:
# because the FN row mirrors only across the vertical axis, no edge faces a
# margin in both rows, but the centre lies the same 55 um from the margin in
# either row.
#
# M5 accepts only the widths of its width table, with the centre line on a
# track, so each pin is one track wide and stands on the track nearest its
# place; the router marks a wider or offset pin.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $centre_pin_layer]] getGridPatternX 0] track_origin track_count track_step
set track_origin [expr {double($track_origin) / $dbu}]
set track_step [expr {double($track_step) / $dbu}]
set centre_x [expr {$die_w / 2}]
set centre_y [expr {$die_h / 2}]
set index [expr {-([llength $centre_pins] - 1) / 2.0}]
foreach pin $centre_pins {
  set x [expr {$centre_x + $index * $centre_pin_spacing}]
  set x [expr {$track_origin + round(($x - $track_origin) / $track_step) * $track_step}]
  place_pin -pin_name $pin -layer $centre_pin_layer -location [list $x $centre_y] -pin_size [list $centre_pin_width $centre_pin_length]
  set index [expr {$index + 1}]
}

# Pin keep-outs
# Each blockage is a side of the pin's notch outside the pin's box grown by
# the ring.
source $flow_dir/bma_tile/notches.tcl
set blockages 0
foreach pin [signal_pin_boxes $block] {
  lassign $pin layer x0 y0 x1 y1
  lassign [pin_notch $x0 $y0 $x1 $y1 $die_w] n0 m0 n1 m1
  set r0 [expr {max($n0, $x0 - $pin_notch_ring)}]
  set s0 [expr {$y0 - $pin_notch_ring}]
  set r1 [expr {min($n1, $x1 + $pin_notch_ring)}]
  set s1 [expr {$y1 + $pin_notch_ring}]
  incr blockages [add_blockages $block $layer \
    [list [list $n0 $m0 $n1 $s0] [list $n0 $s1 $n1 $m1] [list $n0 $s0 $r0 $s1] [list $r1 $s0 $n1 $s1]]]
}
puts "pin keep-outs: $blockages routing blockages"

# ECO reserve
# The core's grid: two points at quarter width on every second grid row,
# the first and last among them, and one at the centre on the rows between.
source $flow_dir/spares.tcl
puts "spare ties: [tie_spare_inputs] extra tie cells removed"
set spare_pitch_x [expr {$core_w / 2}]
set spare_pitch_y [expr {$core_h / $spare_grid_rows}]
set core_box [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_w}] [expr {$core_margin_y + $core_h}]]
set clusters [place_spare_clusters [spare_sites $core_box $spare_pitch_x $spare_pitch_y]]
set reserve_utilization [expr {($cell_area + $spare_area + $taps) / ($core_w * $core_h)}]

set figures [open $build_dir/reports/floorplan.txt w]
puts $figures [format "die_width_um %.3f\ndie_height_um %.3f\ncore_width_um %.3f\ncore_height_um %.3f\ncell_area_after_swap_um2 %.2f\ntap_area_um2 %.2f\nstart_utilization_pct %.2f\nblock_width_um %.1f\nblock_height_um %.1f\nblock_aspect %.2f" \
  $die_w $die_h $core_w $core_h $cell_area $taps [expr {100.0 * $start_utilization}] $block_w $block_h [expr {$block_w / $block_h}]]
puts $figures [format "spare_clusters %d\nspare_area_um2 %.2f\nspare_pitch_um %.2f %.2f\nstart_utilization_with_reserve_pct %.2f" \
  $clusters $spare_area $spare_pitch_x $spare_pitch_y [expr {100.0 * $reserve_utilization}]]
close $figures

save_stage 1_floorplan
