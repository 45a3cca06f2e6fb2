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

# SPEF before the SDC for the reference register's pick, and again after it,
# as the flow's last timing and sign-off read them
read_spef $build_dir/$eco_start.spef
read_constraints eco_sdc.txt
read_spef $build_dir/$eco_start.spef
set_routing_layers -signal $signal_layers -clock $clock_layers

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

# The repair puts a delay cell before a register's data pin only if the
# register is free of dont_touch. Hold repair adds cells and changes no
# register.
unset_dont_touch [all_registers -cells]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin -hold_missed_only -skip_cell_moves \
  -skip_gate_cloning -skip_pin_swap -skip_remap -skip_buffer_removal

# Endpoints the repair left
# The repair refuses an endpoint whose smallest hold cell costs more setup
# at SS than the margin allows. Each such endpoint gets a cell of its own at
# its data pin, the first of eco_hold_cells that raises hold at FF with
# setup at SS kept within the margin, or none.
proc endpoint_slack {pin delay scene} {
  get_property [find_timing_paths -to $pin -path_delay $delay -scenes $scene] slack
}
set left [find_timing_paths -path_delay min -scenes fast -slack_max $eco_hold_margin -group_path_count 1000 \
  -endpoint_path_count 1 -sort_by_slack]
foreach end $left {
  set pin [get_property $end endpoint]
  set hold [get_property $end slack]
  set load [sta::sta_to_db_pin $pin]
  if {[[$load getInst] isDoNotTouch]} {
    puts [format "eco hold: %s left at %.1f ps, its cell is under dont_touch" [get_full_name $pin] $hold]
    continue
  }
  set inst [insert_buffer -buffer_cell [lindex $eco_hold_cells 0] -load_pins $pin -buffer_name eco_hold \
    -net_name eco_hold_net]
  set inst [sta::sta_to_db_inst $inst]
  set kept ""
  foreach cell $eco_hold_cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set new_hold [endpoint_slack $pin min fast]
    set new_setup [endpoint_slack $pin max slow]
    if {$new_hold > $hold && $new_setup >= $eco_hold_setup_margin} {
      set kept $cell
      break
    }
  }
  if {$kept eq ""} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    $load disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $load connect $input
    puts [format "eco hold: %s left at %.1f ps" [get_full_name $pin] $hold]
  } else {
    puts [format "eco hold: %s from %.1f to %.1f ps with %s, setup %.1f ps" [get_full_name $pin] $hold $new_hold \
      $kept $new_setup]
  }
}

set_dont_touch [all_registers -cells]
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
