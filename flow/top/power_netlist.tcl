# Hand-off netlist with supply pins, and the block's constraints of one mode

source [file join [file dirname [info script]] .. common.tcl]

load_stage final

# Netlist for the chip's LVS
# Fillers and taps are physical cells only, so they are left out, as in the
# level's own netlist.
if {[info exists ::env(POWER_NETLIST)]} {
  write_verilog -include_pwr_gnd -remove_cells [concat $filler_cells $tap_cell] $::env(POWER_NETLIST)
}

# Constraints of one mode
# constraints/bma.sdc takes its mode from SIGNOFF_MODE. Its port budgets
# count from the register nearest the mean clock arrival, which sign-off
# picks at each corner alone. Here SS, TT and FF are loaded together, so one
# register close to the mean at every corner serves all three. write_sdc
# names that register, and the chip team needs none of sign-off's procs to
# read the file.
if {[info exists ::env(HANDOFF_SDC)]} {
  set mode $::env(SIGNOFF_MODE)
  set scene_corners {SS TT FF}
  source $flow_dir/top/corners.tcl
  read_spef $build_dir/bma.spef
  set clock_tree_built 1
  read_sdc $project_dir/$sdc_file

  set sdc $::env(HANDOFF_SDC)
  write_sdc $sdc
  set file [open $sdc]
  set text [read $file]
  close $file
  set file [open $sdc w]
  puts $file "# bma constraints in mode $mode, written by write_sdc after reading $sdc_file"
  puts $file "# with SIGNOFF_MODE $mode and the routed block's parasitics at SS, TT and FF."
  puts $file "# The port budgets refer to a register clock pin inside the block, so read"
  puts $file "# this file with the block's netlist (bma.v)."
  puts -nonewline $file $text
  close $file
}
