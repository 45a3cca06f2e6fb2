# bma_tile views for the top: LEF abstract and a timing model of one corner
#
# Each corner's model is written in a session of its own, since with several
# corners loaded every view takes the slow corner's clock-to-output.

source [file join [file dirname [info script]] .. common.tcl]

load_stage 5_place
set timing_view 1
read_constraints views_${corner}_sdc.txt
estimate_parasitics -placement

set view [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${design}_$view $build_dir/${design}_$view.lib
if {$corner eq "SS"} {
  write_abstract_lef $build_dir/$design.lef
}
