# Worst slack through each pin that a metal revision moves, on one corner
#
# Run on the base and on the revision alike, so the pins are named as in
# metal_changes.tcl and exist in both.

source [file join [file dirname [info script]] .. common.tcl]
set scene_corners [list $corner]
source $flow_dir/top/corners.tcl
source $flow_dir/top/metal_changes.tcl

read_db [file normalize $::env(PATHS_DB)]
read_spef $::env(FLOW_SPEF)
set clock_tree_built 1
read_constraints metal_paths_${corner}_sdc.txt
read_spef $::env(FLOW_SPEF)

proc slack_through {objects kind} {
  set paths [find_timing_paths -through $objects -path_delay $kind -group_path_count 1]
  if {![llength $paths]} { return - }
  format %.1f [get_property [lindex $paths 0] slack]
}

set pins {}
foreach change $metal_changes {
  lassign $change kind label masters inputs loads
  if {$kind eq "retie"} continue
  foreach pin $loads { lappend pins $pin }
}
set out [open $::env(PATHS_REPORT) w]
puts $out "pin setup_ps hold_ps"
foreach pin $pins {
  set object [get_pins $pin]
  puts $out "$pin [slack_through $object max] [slack_through $object min]"
}
set port [get_ports s_axis_tready]
puts $out "s_axis_tready [slack_through $port max] [slack_through $port min]"

close $out
