# bma_tile figures of the back-end stages: clock tree, cells and threshold mix
#
# Arrivals are read as sign-off reads them, midway between the early and the
# late arrival at each clock pin, with derates; the insertion delay is the
# latest late arrival. Port registers are those that capture an up_ or dn_
# input or launch an up_ or dn_ output.

proc clock_pin_arrival {pin scene edge} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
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
    set line "scene $scene"
    dict for {name value} [dict get $figures $scene] {
      append line " $name [expr {[string is integer $value] ? $value : [format %.1f $value]}]"
    }
    puts $out $line
    puts $line
  }
  close $out
  return $figures
}

# Instances but fillers; cells, their area and the share of SLVT without taps
proc report_cell_figures {report} {
  set instances 0
  set cells 0
  set area 0.0
  set slvt 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    incr instances
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set line [format "instances %d cells %d cell_area_um2 %.1f core_utilization_pct %.1f slvt_pct %.2f" \
    $instances $cells $area [expr {100.0 * $area / $core_area}] [expr {100.0 * $slvt / $cells}]]
  set out [open $::build_dir/reports/$report w]
  puts $out $line
  close $out
  puts $line
}

# Worst slack and total negative slack of setup and hold in each scene, in ps
proc report_timing_figures {report scenes} {
  set out [open $::build_dir/reports/$report w]
  foreach name $scenes {
    set scene [sta::find_scene $name]
    set line "scene $name"
    foreach {side label} {max setup min hold} {
      append line [format " %s_wns %.1f %s_tns %.1f" $label [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        $label [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    puts $out $line
    puts $line
  }
  close $out
}

# Largest slew at a register clock pin, in ps; read in a session of one scene
proc report_clock_slew {report} {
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
