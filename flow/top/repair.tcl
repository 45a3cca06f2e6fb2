# bma repair: setup and hold at the slow and fast corners behind the tree

source [file join [file dirname [info script]] .. common.tcl]
set scene_corners {SS FF}
source $flow_dir/top/corners.tcl
source $flow_dir/top/figures.tcl
source $flow_dir/repair.tcl

load_stage 7_cts

# Port budgets now count from the registers' mean clock arrival.
set clock_tree_built 1
read_constraints repair_sdc.txt

# Global routes
# The trunk's wires are long, so the repair times them on global routes,
# which the tree was balanced on, rather than on placement estimates.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
estimate_parasitics -global_routing
report_timing_figures repair_start.txt {slow fast}

# Repair
# The tile to tile hops keep the do-not-touch mark of the placement step.
repair_on_global_routes $hold_barred

# Reports
report_timing_figures repair_timing.txt {slow fast}
report_to repair_limits.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_to repair_paths.txt {
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full -fields {fanout input_pin} -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full -fields {fanout input_pin} -digits 1
}
report_to repair_cells.txt { report_cell_usage }
report_clock_figures repair_clock.txt {slow fast}
report_cell_figures repair_figures.txt

save_stage 8_repair 1
