# bma_tile scenes: every corner of scene_corners, timed side by side
#
# The common set-up has read the libraries of FLOW_CORNER. The other corners'
# libraries are read beside them, and each corner becomes a scene named as in
# sign-off, so that repair and reports see setup and hold at once.

proc corner_libraries {corner} {
  set paths {}
  foreach flavour $::vt_flavours {
    set vt [dict get {R RVT L LVT SL SLVT} $flavour]
    dict for {group date} $::lib_dates {
      set path $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
      if {![file exists $path]} { append path .gz }
      lappend paths $path
    }
  }
  return $paths
}

set scene_names {SS slow TT typical FF fast}
foreach scene_corner $scene_corners {
  if {$scene_corner eq $corner} continue
  foreach path [corner_libraries $scene_corner] { read_liberty $path }
}
foreach scene_corner $scene_corners {
  define_scene [dict get $scene_names $scene_corner] -liberty [corner_libraries $scene_corner]
}
