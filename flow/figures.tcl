# Figures of the back-end stages that both levels report alike

# One report line of a scene's figures, whole numbers as they are and the
# others to 0.1
proc figures_line {scene figures} {
  set line "scene $scene"
  dict for {name value} $figures {
    append line " $name [expr {[string is integer $value] ? $value : [format %.1f $value]}]"
  }
  return $line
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

# Instances but fillers and macros; cells without taps, their area in um2
# and how many of them are SLVT
proc cell_counts {} {
  set instances 0
  set cells 0
  set area 0.0
  set slvt 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} continue
    incr instances
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  list $instances $cells $area $slvt
}
