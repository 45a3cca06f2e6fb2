# Post-route ECO of both levels: repair on extracted wires, new cells only
#
# The routed database is timed at SS and FF on OpenROAD's extraction of it,
# which is sign-off's. Every cell of the routed database is held: the repair
# may only add buffers and delay cells, which go to free sites near their
# pins, so that the placement, the clock tree and the logic stay as routed.
# Only the nets that the new cells touch are routed again.

source [file join [file dirname [info script]] common.tcl]
set scene_corners {SS FF}
source $flow_dir/$design/corners.tcl
source $flow_dir/$design/figures.tcl
source $flow_dir/route.tcl

load_stage $eco_start
set clock_tree_built 1
read_constraints eco_sdc.txt
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $build_dir/$eco_start.spef

report_timing_figures eco_start.txt {slow fast}
report_to eco_start_limits.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Routed cells held
set block [ord::get_db_block]
set start_status {}
set start_masters {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_touch [get_cells *]

# Repair
# Limits first, then setup at SS and hold at FF. The hold cells are freed
# for hold repair alone, as in the repair stages.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_cell_moves \
  -skip_gate_cloning -skip_pin_swap -skip_remap -skip_buffer_removal
unset_dont_use [get_lib_cells $hold_cells]
if {$hold_barred ne ""} { set_dont_use [get_lib_cells $hold_barred] }
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -hold_missed_only -skip_cell_moves -skip_gate_cloning \
  -skip_pin_swap -skip_remap -skip_buffer_removal
if {$hold_barred ne ""} { unset_dont_use [get_lib_cells $hold_barred] }
set_dont_use [get_lib_cells $hold_cells]

# New cells to free sites
# The routed cells are locked while the legalizer runs, and get their own
# status back after it.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
check_placement -verbose

# Incremental route of the touched nets
global_route -end_incremental
route_detailed $build_dir/9_eco_markers.odb

# Figures
set added {}
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} continue
  lappend added $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
set removed 0
set resized 0
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[[$inst getMaster] getName] ne [dict get $start_masters $name]} {
    incr resized
  }
}
set out [open $build_dir/reports/eco_figures.txt w]
puts $out "cells_added [llength $added] cells_removed $removed cells_resized $resized nets_rerouted [dict size $touched]"
foreach inst $added { puts $out "  [$inst getName] [[$inst getMaster] getName]" }
close $out

report_timing_figures eco_timing.txt {slow fast}
report_to eco_limits.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

save_stage $eco_end 1
