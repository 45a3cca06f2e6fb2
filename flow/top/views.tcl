# bma hand-off views: LEF abstract and a timing model of one corner
#
# Each corner's model is written in a session of its own, since with several
# corners loaded every view takes the slow corner's clock-to-output. The
# constraints leave out the port drivers, which the model would count into
# every arc that starts at a port.

source [file join [file dirname [info script]] .. common.tcl]
set scene_corners [list $corner]
source $flow_dir/top/corners.tcl

load_stage final
set timing_view 1
set clock_tree_built 1
read_constraints views_${corner}_sdc.txt
read_spef $build_dir/bma.spef

set view [dict get $scene_names $corner]
write_timing_model -library_name bma_$view $build_dir/bma_$view.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_factor 2 $build_dir/bma.lef
}
