# The flow's last timing of a level, one corner in a session as in sign-off
#
# With both corners loaded, the port paths of the block read up to 2.3 ps
# better at FF than with one (release 1.1), so each corner is timed alone on
# the final database and its OpenROAD extraction.

source [file join [file dirname [info script]] common.tcl]
set scene_corners [list $corner]
source $flow_dir/$design/corners.tcl
source $flow_dir/$design/figures.tcl

load_stage final
set clock_tree_built 1
read_constraints timing_${corner}_sdc.txt
read_spef $::env(FLOW_SPEF)

set view [dict get $scene_names $corner]
report_timing_figures timing_${corner}.txt [list $view]
report_clock_figures timing_${corner}_clock.txt [list $view]
report_clock_slew timing_${corner}_slew.txt [list $view]
report_to timing_${corner}_limits.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_to timing_${corner}_paths.txt {
  report_checks -path_delay min_max -group_path_count 20 -format full -fields {fanout input_pin} -digits 1
}
