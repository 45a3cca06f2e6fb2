# bma scenes: the slow and fast corners timed side by side
#
# The common set-up has read the libraries of FLOW_CORNER. Each other corner
# brings its own cell libraries and the tile's model of that corner, and the
# SRAM's one typical view serves every scene.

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
  lappend paths $::platform_dir/lib/NLDM/fakeram_256x64.lib
  lappend paths $::tile_views/bma_tile_[dict get {SS slow TT typical FF fast} $corner].lib
  return $paths
}

set scene_names {SS slow TT typical FF fast}
foreach scene_corner $scene_corners {
  if {$scene_corner eq $corner} continue
  foreach path [corner_libraries $scene_corner] {
    if {![string match *fakeram* $path]} { read_liberty $path }
  }
}
foreach scene_corner $scene_corners {
  define_scene [dict get $scene_names $scene_corner] -liberty [corner_libraries $scene_corner]
}
