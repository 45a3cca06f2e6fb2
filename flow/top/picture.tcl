# Picture of the routed top for the run records, without the supply straps
#
# Run in openroad with QT_QPA_PLATFORM=offscreen; PICTURE_LEFS, PICTURE_DEF,
# PICTURE_PNG and PICTURE_WIDTH (pixels) come from the environment. The M8
# and M9 straps would cover the whole die, so they and the other supply
# wiring are left out.

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

set hidden {}
foreach control {Layers/M8 Layers/M9 Layers/V7 Layers/V8 Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_PNG)
