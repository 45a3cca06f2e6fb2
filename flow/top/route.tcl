# bma routing: global route, repair on its wires, detailed route on M2 to M7

source [file join [file dirname [info script]] .. common.tcl]
set scene_corners {SS FF}
source $flow_dir/top/corners.tcl
source $flow_dir/top/figures.tcl
source $flow_dir/repair.tcl
source $flow_dir/route.tcl

load_stage 8_repair
set clock_tree_built 1
read_constraints route_sdc.txt
set_max_transition $untimed_slew_limit [current_design]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
# Without -allow_congestion the router stops on any overflow that it cannot
# clear, and with it this stage.
tee -file $build_dir/reports/route_global.txt \
  [list global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose]
estimate_parasitics -global_routing
report_timing_figures route_global_timing.txt {slow fast}

# Scan enable and test mode trees
# The constraints hold both pins at the mode's value, so the timer sees
# their trees as constants with no slew, and repair leaves them as placement
# built them. Sign-off reads their slews all the same: on release 1.5's first
# layout it found 33 scan enable pins behind BUFx2 leaves at up to 324 ps,
# over the kit's 320. The trees are repaired once with both pins free.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair on global routes
repair_on_global_routes $hold_barred
report_timing_figures route_repair_timing.txt {slow fast}
report_clock_figures route_clock.txt {slow fast}

# Detailed route
route_detailed $build_dir/9_route_markers.odb

save_stage 9_route 1
