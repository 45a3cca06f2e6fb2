# bma final database: fillers, the database, DEF and netlist

source [file join [file dirname [info script]] .. common.tcl]
set scene_corners {SS TT FF}
source $flow_dir/top/corners.tcl
source $flow_dir/top/figures.tcl

load_stage $eco_end

# Fill
# Fillers go in after routing: they have only their rails on M1, which the
# router has left free. Every row is filled so that each n-well reaches a tap.
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage final 1
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/bma.v

# The flow's own checks
set clock_tree_built 1
read_constraints final_sdc.txt
report_to final_cells.txt { report_cell_usage }
report_cell_figures final_figures.txt

source $flow_dir/checks.tcl
write_flow_checks
