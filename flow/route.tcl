# Detailed route of both levels with its checks

# Detailed route on the signal layers, router markers and antennas
# The counts go to route_checks.txt, and any left over stops the stage. A
# level that names failed_db saves the routed database there first, so that
# the markers can be looked at.
proc route_detailed {{failed_db {}}} {
  # M1 holds the cells' pins and rails, so wires start on M2 and reach down.
  set markers [route_with_markers $::build_dir/reports/route_drc.rpt]

  set antennas [check_antennas -report_file $::build_dir/reports/route_antenna.txt]

  set out [open $::build_dir/reports/route_checks.txt w]
  puts $out "router_markers $markers"
  puts $out "antenna_violations $antennas"
  close $out
  if {$markers || $antennas} {
    if {$failed_db ne ""} { write_db $failed_db }
    error "routing: $markers markers and $antennas antenna violations are left"
  }
}

# Detailed route on the layers of signal_layers, with the router's markers
# written to markers_file; returns how many there are
proc route_with_markers {markers_file} {
  lassign [split $::signal_layers -] bottom_layer top_layer
  file delete $markers_file
  detailed_route -output_drc $markers_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  if {![file exists $markers_file]} { return 0 }
  set file [open $markers_file]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $markers
}
