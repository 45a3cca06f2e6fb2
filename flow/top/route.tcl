# bma routing: global route, repair on its wires, detailed route on M2 to M7

source [file join [file dirname [info script]] .. common.tcl]
set scene_corners {SS FF}
source $flow_dir/top/corners.tcl
source $flow_dir/top/figures.tcl

load_stage 8_repair
set clock_tree_built 1
read_constraints route_sdc.txt
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
# Without -allow_congestion the router stops on any overflow that it cannot
# clear, and with it this stage.
tee -file $build_dir/reports/route_global.txt {
  global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose
}
estimate_parasitics -global_routing
report_timing_figures route_global_timing.txt {slow fast}

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
set_dont_use [get_lib_cells $hold_barred]
repair_timing -hold -hold_margin $hold_margin
unset_dont_use [get_lib_cells $hold_barred]
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_figures route_repair_timing.txt {slow fast}
report_clock_figures route_clock.txt {slow fast}

# Detailed route
# M1 holds the cells' pins and rails, so wires start on M2 and reach down.
lassign [split $signal_layers -] bottom_layer top_layer
set markers_file $build_dir/reports/route_drc.rpt
file delete $markers_file
detailed_route -output_drc $markers_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set markers 0
if {[file exists $markers_file]} {
  set markers [regexp -all -line {^violation type:} [read [set file [open $markers_file]]]]
  close $file
}

# Antennas
set antennas [check_antennas -report_file $build_dir/reports/route_antenna.txt]

set out [open $build_dir/reports/route_checks.txt w]
puts $out "router_markers $markers"
puts $out "antenna_violations $antennas"
close $out
if {$markers || $antennas} {
  write_db $build_dir/9_route_markers.odb
  error "routing: $markers markers and $antennas antenna violations are left"
}

save_stage 9_route 1
