# bma final database: fillers, the database, DEF and netlist, then extraction

source [file join [file dirname [info script]] .. common.tcl]
set scene_corners {SS TT FF}
source $flow_dir/top/corners.tcl
source $flow_dir/top/figures.tcl

load_stage 9_route

# Fill
# Fillers go in after routing: they have only their rails on M1, which the
# router has left free. Every row is filled so that each n-well reaches a tap.
filler_placement $filler_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final 1
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/bma.v

# Extraction
# ASAP7 has one set of extraction rules, which serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/bma.spef

# Timing on the extracted wires
set clock_tree_built 1
read_constraints final_sdc.txt
read_spef $build_dir/bma.spef

report_timing_figures final_timing.txt {slow typical fast}
report_to final_limits.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_to final_paths.txt {
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full -fields {fanout input_pin} -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full -fields {fanout input_pin} -digits 1
}
report_to final_tree.txt {
  report_clock_latency -digits 1 -include_internal_latency
}
report_to final_cells.txt { report_cell_usage }
report_clock_figures final_clock.txt {slow typical fast}
report_clock_slew final_slew.txt {typical}
report_cell_figures final_figures.txt

source $flow_dir/checks.tcl
write_flow_checks
