# Pictures of the routed top for the run records
#
# Run in openroad -gui with QT_QPA_PLATFORM=offscreen; PICTURE_LEFS,
# PICTURE_DEF, PICTURE_PNG and PICTURE_WIDTH (pixels) come from the
# environment. With PICTURE_WEST set, only that share of the die's width,
# from its west edge, is drawn.

# Without -gui the display controls, selections and highlights below are
# skipped with no more than a note in the log.
if {![gui::enabled]} {
  error "picture: run openroad with -gui"
}

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Hidden layers and cells
# The M8 and M9 straps would cover the whole die, so they and the other
# supply wiring are left out.
foreach control {Layers/M8 Layers/M9 Layers/V7 Layers/V8 Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
  gui::set_display_controls $control visible false
}

# Clock trunk
# Selected nets and cells are drawn bold, which is what makes the trunk show
# at the block's scale. The trunk's nets are those on its own routing rule.
set trunk {}
set repeaters 0
set clock_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk [$net getName]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      gui::selection_add_inst [[$driver getInst] getName]
      incr repeaters
    }
  } elseif {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
if {[llength $trunk] == 0} {
  error "picture: no net on the clock_trunk rule"
}
foreach name $trunk {
  gui::selection_add_net $name
}
puts "picture: [llength $trunk] trunk nets, $repeaters trunk repeaters, [llength $clock_nets] other clock nets"

# Area
set die [$block getDieArea]
set x0 [ord::dbu_to_microns [$die xMin]]
set y0 [ord::dbu_to_microns [$die yMin]]
set x1 [ord::dbu_to_microns [$die xMax]]
set y1 [ord::dbu_to_microns [$die yMax]]

# West end
# The west end is drawn as cells and clock wiring only, because its signal
# wiring would hide the placement.
if {[info exists ::env(PICTURE_WEST)]} {
  set x1 [expr {$x0 + $::env(PICTURE_WEST) * ($x1 - $x0)}]
  foreach control {Nets/Signal Nets/Scan Nets/Reset} {
    gui::set_display_controls $control visible false
  }
  foreach name $clock_nets {
    gui::highlight_net $name 2
  }
}

# Picture
# Under -gui, save_image without -area draws the offscreen window's view
# (1448 by 7200 pixels on a trial), so the area is always given. The half
# pixel keeps the picture from coming out one pixel short of PICTURE_WIDTH.
set area [list $x0 $y0 $x1 $y1]
puts "picture: area $area um"
save_image -area $area -resolution [expr {($x1 - $x0) / ($::env(PICTURE_WIDTH) + 0.5)}] $::env(PICTURE_PNG)
