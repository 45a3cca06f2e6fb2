# Picture of a placed or routed level, for the run records
#
# Run in openroad with QT_QPA_PLATFORM=offscreen; PICTURE_LEFS, PICTURE_DEF,
# PICTURE_PNG and PICTURE_WIDTH (pixels) come from the environment.

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
