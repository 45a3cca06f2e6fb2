# bma_tile clock tree: one tree from the centre pin, lockup latches lifted

source [file join [file dirname [info script]] .. common.tcl]
set scene_corners {SS FF}
source $flow_dir/bma_tile/corners.tcl
source $flow_dir/bma_tile/figures.tcl
source $::env(FLOW_HOOKS)

load_stage 5_place
read_constraints cts_sdc.txt

# Tree
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers {*}[clock_tree_options $clock_max_skew $clock_leaf_slew]

# Lockup latches
# Each latch leaves its leaf buffer for the net that feeds it, so that it is
# clocked one buffer ahead of the flip-flops. The scan hop gives the latch
# 100 ps from the falling edge for clock-to-output and port buffer, which
# DLLx2 in LVT uses up at the mean arrival.
set block [ord::get_db_block]
set lockups [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lockup_cell} continue
  set inst
}]
foreach inst $lockups {
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set buffer [[$leaf getFirstOutput] getInst]
  set trunk [[$buffer findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $trunk
  if {[llength [$leaf getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
  }
}

detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_to cts_tree.txt {
  report_clock_latency -digits 1
  report_clock_skew -digits 1
}
report_clock_figures cts_clock.txt {slow fast}
report_cell_figures cts_cells.txt
report_clock_tree_figures cts_tree_figures.txt

save_stage 6_cts
