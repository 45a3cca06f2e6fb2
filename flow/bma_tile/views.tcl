# bma_tile views for the top: a timing model of one corner (the LEF abstract
# comes from flow/bma_tile/abstract.tcl)
#
# Each corner's model is written in a session of its own, since with several
# corners loaded every view takes the slow corner's clock-to-output. The
# constraints leave out the port drivers, which the model would count into
# every arc that starts at a port.

source [file join [file dirname [info script]] .. common.tcl]
set scene_corners [list $corner]
source $flow_dir/bma_tile/corners.tcl
source $flow_dir/bma_tile/figures.tcl

load_stage final
set timing_view 1
set clock_tree_built 1
read_constraints views_${corner}_sdc.txt
set view [dict get $scene_names $corner]
read_spef $build_dir/${design}_$view.spef

write_timing_model -library_name ${design}_$view $build_dir/${design}_$view.lib

# Clock figures of this corner alone, as sign-off reads them
report_clock_figures views_${corner}_clock.txt [list $view]
report_clock_slew views_${corner}_slew.txt
report_timing_figures views_${corner}_timing.txt [list $view]
