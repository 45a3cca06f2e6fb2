# Checks of a placed level, written as reports for the flow's own check

proc write_flow_checks {} {
  set reports $::build_dir/reports
  file mkdir $reports
  set block [ord::get_db_block]

  # Constraints: unconstrained endpoints, missing delays, unclocked pins
  check_setup -verbose > $reports/check_setup.txt

  # Placement legality, macros included
  check_placement -verbose -report_file_name $reports/check_placement.txt

  # Macros inside the core, fixed, and clear of each other
  set core [$block getCoreArea]
  set macros {}
  set illegal {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "[$inst getName] not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "[$inst getName] outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend illegal "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }

  # Supply pins of every instance on a supply net
  set open_supplies {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} { lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  set grid {}
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/power_grid_$net.txt} result] || !$result} {
      lappend grid $net
    }
  }

  set out [open $reports/flow_checks.txt w]
  puts $out "macros [llength $macros]"
  puts $out "illegal_macros [llength $illegal]"
  foreach line $illegal { puts $out "  $line" }
  puts $out "open_supply_pins [llength $open_supplies]"
  foreach line [lrange $open_supplies 0 19] { puts $out "  $line" }
  puts $out "broken_supply_grids [llength $grid]"
  foreach line $grid { puts $out "  $line" }
  close $out
}
