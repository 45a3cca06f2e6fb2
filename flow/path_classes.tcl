# Worst slack of named path classes on a final layout, one corner a run
#
# PATH_CLASSES holds triples of a name, start pins and end pins. The
# constraints are the project's as they stand, so an earlier release's
# layout is timed at today's clock.

source [file join [file dirname [info script]] common.tcl]
set scene_corners [list $corner]
source $flow_dir/$design/corners.tcl

load_stage final
set clock_tree_built 1
read_spef $::env(FLOW_SPEF)
read_constraints classes_${corner}_sdc.txt
read_spef $::env(FLOW_SPEF)

proc pins_or_ports {pattern} {
  set found [get_pins -quiet $pattern]
  if {![llength $found]} { set found [get_ports -quiet $pattern] }
  if {![llength $found]} { error "path_classes: nothing matches $pattern" }
  return $found
}

set side [flow_env PATH_SIDE max]
set out [open $::env(PATH_REPORT) w]
foreach {name from to} $::env(PATH_CLASSES) {
  set paths [find_timing_paths -path_delay $side -from [pins_or_ports $from] -to [pins_or_ports $to] -group_path_count 1]
  if {![llength $paths]} { error "path_classes: no path of $name" }
  set path [lindex $paths 0]
  set line [format "%s %s %s %.1f %s %s" $name $corner $side [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $out $line
  puts $line
}
close $out
