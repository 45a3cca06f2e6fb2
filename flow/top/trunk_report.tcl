# bma clock trunk at one corner: arrival at every repeater and tile clk pin

source [file join [file dirname [info script]] .. common.tcl]

load_stage 6_place
read_constraints trunk_${corner}_sdc.txt

# Tile clock roots
# The tile's timing model comes from its placement, before its own tree, so
# its clk pin carries the capacitance of all its clock sinks. Here each pin
# is stood in for by one trunk buffer at the pin, as the root of the tile's
# tree will load it. The change is never saved.
set db [ord::get_db]
set block [ord::get_db_block]
set stand_ins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bma_tile"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set box [$pin getBBox]
  $pin disconnect
  set root [odb::dbInst_create $block [$db findMaster $trunk_buffer] clk_tile_root_[llength $stand_ins]]
  $root setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $net
  lappend stand_ins [list [$inst getName] [$root getName]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set lines {}
foreach pin [get_pins -quiet clk_trunk_*/Y] {
  lappend lines [format "%-32s late %7.1f early %7.1f slew %6.1f" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]]
}
set late {}
set early {}
set late {}
set early {}
foreach pair $stand_ins {
  lassign $pair tile root
  set pin [get_pins $root/A]
  set arrival [get_property $pin arrival_max_rise]
  lappend late $arrival
  lappend early [get_property $pin arrival_min_rise]
  lappend lines [format "%-32s late %7.1f early %7.1f slew %6.1f" "$tile clk" \
    $arrival [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]]
}
set late [lsort -real $late]
set early [lsort -real $early]
set mean [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}]

set report [open $build_dir/reports/trunk_$corner.txt w]
puts $report [format "tile_pin_late_max_ps %.1f\ntile_pin_late_min_ps %.1f\ntile_pin_late_mean_ps %.1f\ntile_pin_spread_ps %.1f\ntile_pin_early_min_ps %.1f" \
  [lindex $late end] [lindex $late 0] $mean [expr {[lindex $late end] - [lindex $late 0]}] [lindex $early 0]]
puts $report [join $lines \n]
close $report
puts [exec cat $build_dir/reports/trunk_$corner.txt]
