# bma_tile routing: global route, repair on its wires, detailed route on M2 to M5

source [file join [file dirname [info script]] .. common.tcl]
set scene_corners {SS FF}
source $flow_dir/bma_tile/corners.tcl
source $flow_dir/bma_tile/figures.tcl
source $flow_dir/repair.tcl
source $flow_dir/route.tcl

load_stage 7_repair
set clock_tree_built 1
read_constraints route_sdc.txt
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
# Without -allow_congestion the router stops on any overflow that it cannot
# clear, and with it this stage.
tee -file $build_dir/reports/route_global.txt \
  [list global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose]
estimate_parasitics -global_routing
report_timing_figures route_global_timing.txt {slow fast}

# Repair on global routes
repair_on_global_routes
report_timing_figures route_repair_timing.txt {slow fast}

# Detailed route
route_detailed

save_stage 8_route 1
