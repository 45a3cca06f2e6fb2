# Timing repair of both levels, on placement estimates or on global routes

# Setup, hold and legal placement
# The platform bars the HB delay cells with every fractional drive (*xp*).
# They are freed for hold repair alone, where a delay cell pads an input path
# in a third of the area of a buffer chain, and barred again after it. A
# level can keep other cells (barred) out of hold repair alone.
proc repair_and_legalize {{barred {}}} {
  repair_design
  repair_timing -setup -setup_margin $::setup_margin

  unset_dont_use [get_lib_cells $::hold_cells]
  if {$barred ne ""} { set_dont_use [get_lib_cells $barred] }
  repair_timing -hold -hold_margin $::hold_margin
  if {$barred ne ""} { unset_dont_use [get_lib_cells $barred] }
  set_dont_use [get_lib_cells $::hold_cells]

  detailed_placement
  check_placement -verbose
}

# The same repair inside an incremental global route, timed on its wires
proc repair_on_global_routes {{barred {}}} {
  global_route -start_incremental
  repair_and_legalize $barred
  global_route -end_incremental
  estimate_parasitics -global_routing
}
