# bma_tile placement: timing-driven global placement with the clock ideal

source [file join [file dirname [info script]] .. common.tcl]

load_stage 4_scan_stitch
read_constraints place_sdc.txt

report_to place_start.txt { report_design_area }

# Port buffers
buffer_ports -inputs -outputs

# Global placement
# Placement starts afresh, since the chains changed the nets that the first
# placement was made for.
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Electrical repair
# scan_en and test_mode are held by case analysis, so they are buffered only
# when asked to; scan_en alone reaches every flop.
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_to place_timing.txt {
  report_worst_slack -max -digits 1
  report_wns -digits 1
  report_tns -digits 1
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_to place_paths.txt {
  report_checks -path_delay max -group_path_count 20 -format full -fields {fanout input_pin} -digits 1
}
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -format full -fields {fanout} -digits 1 > $build_dir/reports/place_register_paths.txt
report_to place_cells.txt { report_cell_usage }

save_stage 5_place 1
write_verilog $build_dir/5_place.v

source $flow_dir/checks.tcl
write_flow_checks
