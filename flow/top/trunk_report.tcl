# bma clock trunk at one corner: arrival at every repeater and tile clk pin

source [file join [file dirname [info script]] .. common.tcl]

load_stage 6_place
read_constraints trunk_${corner}_sdc.txt

# The trunk's wires are long, so they are timed on global routes, which put
# them on their layers and give the rule's double width its due.
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
estimate_parasitics -global_routing

set lines {}
foreach pin [get_pins -quiet clk_trunk_*/Y] {
  lappend lines [format "%-32s late %7.1f early %7.1f slew %6.1f" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]]
}
set late {}
set early {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == bma_tile" *] -filter "name == clk"] {
  set arrival [get_property $pin arrival_max_rise]
  lappend late $arrival
  lappend early [get_property $pin arrival_min_rise]
  lappend lines [format "%-32s late %7.1f early %7.1f slew %6.1f" [get_full_name $pin] \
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
