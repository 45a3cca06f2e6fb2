# bma_tile final database: fillers, the database, DEF and netlist, then extraction

source [file join [file dirname [info script]] .. common.tcl]
set scene_corners {SS FF}
source $flow_dir/bma_tile/corners.tcl
source $flow_dir/bma_tile/figures.tcl

load_stage 8_route

# Fill
# Fillers go in after routing: they have only their rails on M1, which the
# router has left free. Every row is filled so that each n-well reaches a tap.
filler_placement $filler_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final 1
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/$design.v

# Extraction
# ASAP7 has one set of extraction rules, so each corner's SPEF holds the same
# parasitics under the corner's name.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach view {slow typical fast} {
  write_spef $build_dir/${design}_$view.spef
}

# Timing on the extracted wires
set clock_tree_built 1
read_constraints final_sdc.txt
read_spef $build_dir/${design}_slow.spef
write_sdc $build_dir/$design.sdc

report_timing_figures final_timing.txt {slow fast}
report_to final_limits.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_to final_paths.txt {
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full -fields {fanout input_pin} -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full -fields {fanout input_pin} -digits 1
}
report_to final_cells.txt { report_cell_usage }
report_clock_figures final_clock.txt {slow fast}
report_cell_figures final_figures.txt

source $flow_dir/checks.tcl
write_flow_checks
