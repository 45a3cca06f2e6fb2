# Trial of the block's abstract: a chip of the block alone, read from its LEF
# and its slow model, with a wire from the chip's edge to every signal pin

set build_dir $::env(FLOW_BUILD)
set block_dir $::env(TRIAL_BLOCK_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)
set margin 20.0
set signal_layers M2-M7
source [file join [file dirname [info script]] .. route.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $block_dir/bma.lef
read_liberty $block_dir/bma_slow.lib

# Netlist
# Every signal pin of the block is a port of the chip of the same name.
set master [[ord::get_db] findMaster bma]
set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit + 1) : $bit + 1}]
    dict set buses $base [list $direction $width]
  } else {
    dict set buses $name [list $direction 0]
  }
}
file mkdir $build_dir
set netlist $build_dir/chip.v
set file [open $netlist w]
puts $file "module chip ([join [dict keys $buses] {, }]);"
dict for {name port} $buses {
  lassign $port direction width
  puts $file "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $file "  bma u_bma ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design chip

# Outline
# The block stands with a margin of free chip all round, and each chip pin
# on the same edge as the block's pin that it feeds.
set block [ord::get_db_block]
set width [expr {[ord::dbu_to_microns [$master getWidth]] + 2 * $margin}]
set height [expr {[ord::dbu_to_microns [$master getHeight]] + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 1 1 [expr {$width - 1}] [expr {$height - 1}]]
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name u_bma -location [list $margin $margin] -orientation R0
[$block findInst u_bma] setPlacementStatus FIRM

set west {}
set north {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  if {[$box xMin] == 0} { lappend west [$mterm getName] } else { lappend north [$mterm getName] }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Routing
set_routing_layers -signal $signal_layers
global_route -verbose
set markers [route_with_markers $build_dir/markers.rpt]

# Figures
# A net counts as reached when its wire has a shape on the layer of each of
# its two pins that overlaps the pin: the chip's on the edge, the block's.
proc touches {shape box layer} {
  expr {[[$shape getTechLayer] getName] eq $layer && [$shape xMin] <= [$box xMax] && [$shape xMax] >= [$box xMin]
    && [$shape yMin] <= [$box yMax] && [$shape yMax] >= [$box yMin]}
}
set nets 0
set reached 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr nets
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend pins [list $box [[$box getTechLayer] getName]] }
    }
  }
  # Each of the block's signal pins is one rectangle.
  foreach iterm [$net getITerms] {
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    lappend pins [list [$iterm getBBox] $layer]
  }
  set found 0
  foreach pin $pins {
    lassign $pin box layer
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {![$shape isVia] && [touches $shape $box $layer]} { incr found; break }
    }
  }
  if {[llength $pins] == 2 && $found == 2} { incr reached }
}
set out [open $build_dir/trial.txt w]
puts $out "trial_pins [llength [concat $west $north]]"
puts $out "trial_nets $nets"
puts $out "trial_reached $reached"
puts $out "trial_markers $markers"
close $out
write_def $build_dir/trial.def
puts [exec cat $build_dir/trial.txt]
