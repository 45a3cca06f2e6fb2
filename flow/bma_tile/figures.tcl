# bma_tile figures of the back-end stages: clock tree, cells and threshold mix
#
# Arrivals are read as sign-off reads them, midway between the early and the
# late arrival at each clock pin, with derates; the insertion delay is the
# latest late arrival. Port registers are those that capture an up_ or dn_
# input or launch an up_ or dn_ output.

source $flow_dir/figures.tcl

proc clock_pin_arrival {pin scene edge} {
  with_output_to_variable ::report_text [list report_arrival -scene $scene -digits 3 $pin]
  set text $::report_text
  set mark [expr {$edge eq "rise" ? "(clk ^) r " : "(clk v) r ---:--- f "}]
  set at [string first $mark $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $mark]}] end] %f:%f early late] != 2} {
    return {}
  }
  if {$edge eq "fall"} {
    set half [expr {[get_property [get_clocks clk] period] / 2}]
    set early [expr {$early - $half}]
    set late [expr {$late - $half}]
  }
  list $early $late
}

proc port_register_clock_pins {} {
  set data_pins {}
  foreach pin [all_registers -data_pins] { dict set data_pins [get_full_name $pin] 1 }
  set found {}
  foreach pin [get_fanout -from [get_ports {up_* dn_*}] -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $data_pins $name]} { dict set found [file dirname $name]/CLK 1 }
  }
  foreach pin [get_fanin -to [get_ports {up_* dn_*}] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} { dict set found [get_full_name $pin] 1 }
  }
  dict keys $found
}

proc lockup_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::lockup_cell} { lappend pins [$inst getName]/CLK }
  }
  return $pins
}

# One line of figures for each scene, written to the report and returned as
# a dict of dicts {scene {figure value}}.
proc report_clock_figures {report scenes} {
  set flops [lmap pin [all_registers -edge_triggered -rise_clock clk -clock_pins] { get_full_name $pin }]
  set ports [port_register_clock_pins]
  set lockups [lockup_clock_pins]
  set figures {}
  set out [open $::build_dir/reports/$report w]
  foreach scene $scenes {
    set middle {}
    set insertion 0.0
    foreach pin $flops {
      set arrival [clock_pin_arrival $pin $scene rise]
      if {$arrival eq ""} continue
      lassign $arrival early late
      dict set middle $pin [expr {($early + $late) / 2}]
      set insertion [expr {max($insertion, $late)}]
    }
    set times [dict values $middle]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set port_spread 0.0
    foreach pin $ports {
      if {[dict exists $middle $pin]} {
        set port_spread [expr {max($port_spread, abs([dict get $middle $pin] - $mean))}]
      }
    }
    set lockup_offsets {}
    foreach pin $lockups {
      lassign [clock_pin_arrival $pin $scene fall] early late
      lappend lockup_offsets [expr {($early + $late) / 2 - $mean}]
    }
    dict set figures $scene [dict create registers [llength $times] mean_arrival $mean \
      earliest [tcl::mathfunc::min {*}$times] latest [tcl::mathfunc::max {*}$times] \
      skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
      insertion $insertion port_registers [llength $ports] port_spread $port_spread \
      lockup_earliest [tcl::mathfunc::min {*}$lockup_offsets] lockup_latest [tcl::mathfunc::max {*}$lockup_offsets]]
    set line [figures_line $scene [dict get $figures $scene]]
    puts $out $line
    puts $line
  }
  close $out
  return $figures
}

# Cell figures with the utilization of the core
proc report_cell_figures {report} {
  lassign [cell_counts] instances cells area slvt
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set line [format "instances %d cells %d cell_area_um2 %.1f core_utilization_pct %.1f slvt_pct %.2f" \
    $instances $cells $area [expr {100.0 * $area / $core_area}] [expr {100.0 * $slvt / $cells}]]
  set out [open $::build_dir/reports/$report w]
  puts $out $line
  close $out
  puts $line
}

# Largest slew at a register clock pin, in ps; read in a session of one
# scene, whose name the top's version of this proc takes too
proc report_clock_slew {report {scenes {}}} {
  set worst 0.0
  set where ""
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [sta::time_sta_ui [$vertex slew $edge max]]
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }
  set line [format "clock_slew_ps %.1f at %s" $worst $where]
  set out [open $::build_dir/reports/$report w]
  puts $out $line
  close $out
  puts $line
}

# Cells of the clock tree by master, its depth in cells from the clk pin, and
# the wire and pin capacitance of its nets in fF, each net's pins at the
# scene where they load it most
proc report_clock_tree_figures {report} {
  set block [ord::get_db_block]
  set masters {}
  set depth 0
  set wire 0.0
  set pins 0.0
  set open [list [list [[$block findBTerm clk] getNet] 0]]
  while {[llength $open]} {
    set open [lassign $open item]
    lassign $item net level
    set depth [expr {max($depth, $level)}]
    with_output_to_variable ::report_text [list report_net -digits 4 [$net getName]]
    set text $::report_text
    regexp {Wire capacitance: ([0-9.]+)} $text -> net_wire
    regexp {Pin capacitance: ([0-9.]+)-?([0-9.]*)} $text -> low high
    set wire [expr {$wire + $net_wire}]
    set pins [expr {$pins + ($high eq "" ? $low : $high)}]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {$master ni $::clock_buffers && ![string match ICG* $master]} continue
      dict incr masters $master
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { lappend open [list [$pin getNet] [expr {$level + 1}]] }
      }
    }
  }
  set line [format "levels %d wire_cap_ff %.1f pin_cap_ff %.1f" $depth $wire $pins]
  foreach master [lsort [dict keys $masters]] { append line " $master [dict get $masters $master]" }
  set out [open $::build_dir/reports/$report w]
  puts $out $line
  close $out
  puts $line
}
