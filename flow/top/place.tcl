# bma placement: the top's own logic, timing-driven, with the clocks ideal

source [file join [file dirname [info script]] .. common.tcl]

load_stage 5_scan_stitch
read_constraints place_sdc.txt

report_to place_start.txt { report_design_area }

# Tile to tile hops
# Every hop between neighbouring tiles, the east turn included, runs from a
# pin straight to the facing pin with no top-level cell on it, so repair
# must leave these nets alone.
set hops 0
foreach net [[ord::get_db_block] getNets] {
  set tiles 0
  set others [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bma_tile"} {
      incr tiles
    } else {
      incr others
    }
  }
  if {$tiles >= 2 && $others == 0} {
    $net setDoNotTouch 1
    incr hops
  }
}
puts "placement: $hops tile to tile nets kept as they are"

# Port buffers
buffer_ports -inputs -outputs

# Global placement
# Placement starts afresh, since the chains changed the nets that the first
# placement was made for.
# Tiles, SRAMs and trunk repeaters are fixed. The soft blockages steer the
# logic off the margins and the reserve strip, and the floorplan check holds
# what stands there afterwards.
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_to place_timing.txt {
  report_worst_slack -max -digits 1
  report_wns -digits 1
  report_tns -digits 1
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 40 -format end -slack_max 0
}
report_to place_paths.txt {
  report_checks -path_delay max -group_path_count 20 -format full -fields {fanout input_pin} -digits 1
}
report_to place_check_setup.txt { check_setup -verbose }
report_to place_cells.txt { report_cell_usage }

save_stage 6_place 1
write_verilog $build_dir/6_place.v

source $flow_dir/checks.tcl
write_flow_checks
