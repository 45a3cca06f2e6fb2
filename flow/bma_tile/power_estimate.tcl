# bma_tile power at TT on a sign-off workload, by group of cells

source [file join [file dirname [info script]] .. common.tcl]

set stage [flow_env FLOW_POWER_STAGE final]
set activity_file [flow_env FLOW_ACTIVITY $project_dir/build/signoff/$design/activity/activity.tcl]
set report_file power_$stage.txt
load_stage $stage

# Groups
# A cell whose output carries the clock in the functional mode counts as
# clock, a register as sequential, the rest as combinational, as sign-off
# groups them. The clocks are deleted once the groups are known, because the
# timer would otherwise run every net behind a clock gate at the full clock
# rate, while the workload gates them.
read_constraints power_sdc.txt
set group {}
foreach inst [all_registers -cells] { dict set group [get_full_name $inst] sequential }
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} { dict set group [get_full_name [$pin instance]] clock }
}
delete_clock -all

# Parasitics
# Extracted after routing; before it the wires are estimated from the
# placement, the clock's on its own layer, as the tree step estimates them.
set spef [flow_env FLOW_SPEF ""]
if {$spef ne ""} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# Workload activity
# The file gives a density in transitions a second and a duty for each port
# and pin of the layout that sign-off simulated, named instance.pin without
# escapes. Cells that layout has not got (a rebuilt tree, new repair cells)
# take the activity of their net, and a net with no named pin takes that of
# the buffer or inverter chain that it belongs to.
namespace eval ::so {}
set file [open $activity_file]
while {[gets $file line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} { eval $line }
}
close $file

set net_pins {}
set net_driver {}
set known {}
foreach pin [get_pins -hierarchical *] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  # Unconnected second outputs of adder cells (SN, CON) come back with a
  # net that has no name.
  if {[catch {get_full_name $net} net]} continue
  dict lappend net_pins $net $pin
  set name [string map {\\ {} / .} [get_full_name $pin]]
  set output [expr {[get_property $pin direction] eq "output"}]
  if {$output} { dict set net_driver $net $pin }
  if {[info exists ::so::activity($name)] && ($output || ![dict exists $known $net])} {
    dict set known $net $::so::activity($name)
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)]} { dict set known $name $::so::activity($name) }
}

proc chain_kind {inst} {
  set master [get_property $inst ref_name]
  if {[regexp {^(BUF|HB)} $master]} { return buffer }
  if {[regexp {^INV} $master]} { return inverter }
  return ""
}

proc through_chain {pin direction} {
  set kind [chain_kind [$pin instance]]
  if {$kind eq ""} { return "" }
  set other [get_pins -of_objects [$pin instance] -filter "direction == $direction"]
  set net [get_nets -quiet -of_objects $other]
  if {$net eq "" || ![dict exists $::known [get_full_name $net]]} { return "" }
  lassign [dict get $::known [get_full_name $net]] density duty
  if {$kind eq "inverter"} { set duty [expr {1.0 - $duty}] }
  list $density $duty
}

set open [lmap net [dict keys $net_pins] { if {[dict exists $known $net]} continue; set net }]
while {[llength $open]} {
  set left {}
  foreach net $open {
    set found ""
    if {[dict exists $net_driver $net]} { set found [through_chain [dict get $net_driver $net] input] }
    foreach pin [dict get $net_pins $net] {
      if {$found ne ""} break
      if {[get_property $pin direction] eq "input"} { set found [through_chain $pin output] }
    }
    if {$found eq ""} { lappend left $net } else { dict set known $net $found }
  }
  if {[llength $left] == [llength $open]} break
  set open $left
}

# A workload of another layout leaves most nets without activity, and the
# power would then rest on the timer's defaults.
set seconds [sta::time_ui_sta 1]
set unset_pins {}
dict for {net pins} $net_pins {
  if {![dict exists $known $net]} {
    lappend unset_pins {*}[lmap pin $pins { get_full_name $pin }]
    continue
  }
  lassign [dict get $known $net] density duty
  set_power_activity -pins $pins -density [expr {$density * $seconds}] -duty $duty
}
set unset_share [expr {100.0 * [llength $unset_pins] / max(1, [llength [join [dict values $net_pins]]])}]
if {$unset_share > 1.0} {
  error [format "%.1f%% of the connected pins have no activity in %s, such as %s" \
    $unset_share $activity_file [lrange $unset_pins 0 2]]
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)] && [get_property $port direction] eq "input"} {
    lassign $::so::activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * $seconds}] -duty $duty
  }
}

# Power by group
proc group_watts {cells} {
  if {![llength $cells]} { return 0.0 }
  with_output_to_variable text { report_power -instances $cells -format json -digits 6 }
  set watts 0.0
  foreach {- value} [regexp -all -inline {"total": ([-0-9.e+]+)} $text] {
    set watts [expr {$watts + $value}]
  }
  return $watts
}

set members {clock {} sequential {} combinational {}}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set kind [expr {[dict exists $group $name] ? [dict get $group $name] : "combinational"}]
  dict lappend members $kind $inst
}
set out [open $build_dir/reports/$report_file w]
set parasitics [expr {$spef ne "" ? [file tail $spef] : "placement estimate"}]
set total 0.0
foreach kind {clock sequential combinational} {
  set watts [group_watts [dict get $members $kind]]
  set total [expr {$total + $watts}]
  set line [format "%s_power_mw %.4f" $kind [expr {$watts * 1e3}]]
  puts $out $line
  puts $line
}
set line [format "power_mw %.4f clock_cells %d stage %s parasitics %s pins_without_activity %d activity %s" \
  [expr {$total * 1e3}] [llength [dict get $members clock]] $stage $parasitics [llength $unset_pins] $activity_file]
puts $out $line
puts $line
foreach pin $unset_pins { puts $out "without activity: $pin" }
close $out
