# Picture of a placed or routed level, for the run records
#
# Run in openroad -gui with QT_QPA_PLATFORM=offscreen; PICTURE_LEFS,
# PICTURE_DEF, PICTURE_PNG and PICTURE_WIDTH (pixels) come from the
# environment.

# Without -gui the display controls below are skipped with no more than a
# note in the log.
if {![gui::enabled]} {
  error "picture: run openroad with -gui"
}

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Hidden nets and cells
# The rails and straps would cover the cells and the signal wiring.
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Misc/Instances/Pins} {
  gui::set_display_controls $control visible false
}

# Picture
# Under -gui, save_image without -area draws the offscreen window's view,
# so the area is always given. The half pixel keeps the picture from coming
# out one pixel short of PICTURE_WIDTH.
set die [[ord::get_db_block] getDieArea]
set x0 [ord::dbu_to_microns [$die xMin]]
set y0 [ord::dbu_to_microns [$die yMin]]
set x1 [ord::dbu_to_microns [$die xMax]]
set y1 [ord::dbu_to_microns [$die yMax]]
save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {($x1 - $x0) / ($::env(PICTURE_WIDTH) + 0.5)}] $::env(PICTURE_PNG)
