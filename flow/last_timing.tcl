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

# SPEF before the SDC for the reference register's pick, and again after it
# as in sign-off, whose timer misses a load set after the pick without it
read_spef $::env(FLOW_SPEF)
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

# Port budgets' reference registers and worst port paths
write_sdc -no_timestamp $build_dir/reports/timing_${corner}_effective.sdc
set file [open $build_dir/reports/timing_${corner}_effective.sdc]
set references {}
foreach {match pin} [regexp -all -inline {reference_pin \[get_pins \{([^\}]+)\}\]} [read $file]] {
  dict set references $pin 1
}
close $file

set out [open $build_dir/reports/timing_${corner}_ports.txt w]
foreach pin [dict keys $references] {
  with_output_to_variable ::report_text [list report_arrival -scene $view -digits 3 $pin]
  set text $::report_text
  regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  puts $out [format "reference %s early %.1f late %.1f" $pin $early $late]
}
# Each search's path ends are read before the next, which frees them.
foreach {side label} {max setup min hold} {
  foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst {}
    foreach path [find_timing_paths -path_delay $side $option $ports -group_path_count 1] {
      set slack [get_property $path slack]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
    if {![llength $worst]} { error "last_timing: no $label path at the ${direction}s" }
    puts $out [format "port_%s_%s_wns %.1f from %s to %s" $direction $label {*}$worst]
  }
}
close $out
