# bma_tile final database: fillers, the database, DEF and netlist

source [file join [file dirname [info script]] .. common.tcl]
set scene_corners {SS FF}
source $flow_dir/bma_tile/corners.tcl
source $flow_dir/bma_tile/figures.tcl

load_stage $eco_end

# Fill
# Fillers go in after routing: they have only their rails on M1, which the
# router has left free. Every row is filled so that each n-well reaches a tap.
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage final 1
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/$design.v

# Constraints as the flow reads them, and the flow's own checks
set clock_tree_built 1
read_constraints final_sdc.txt
write_sdc $build_dir/$design.sdc
report_to final_cells.txt { report_cell_usage }
report_cell_figures final_figures.txt

source $flow_dir/checks.tcl
write_flow_checks
