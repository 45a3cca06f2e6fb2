# bma_tile abstract: the one LEF view of the tile, for the top's router, the
# top's sign-off and the hand-off
#
# Pins come from the abstract writer. Its obstructions, the tile's shapes
# grown by a bloat factor, run to over 100,000 rectangles and merge with the
# edge pins at the default factor, so they are replaced: M1 to M5 belong to
# the tile, and each of them is obstructed over the whole die but for the
# supply pins and a notch around each signal pin (flow/bma_tile/notches.tcl),
# in which the floorplan's blockages keep the tile's own metal to the pin.
# scripts/checks/abstract_cover.py shows against the tile's GDS that every
# tile shape on M1 to M5 lies inside a pin or an obstruction.

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/bma_tile/notches.tcl

load_stage final
set block [ord::get_db_block]
lassign [die_size $block] die_w die_h
set pins_lef [write_writer_abstract]

# Openings by layer: notches around signal pins, the supply pins' own shapes
set openings [dict create]
foreach layer $owned_layers { dict set openings $layer {} }
foreach pin [signal_pin_boxes $block] {
  lassign $pin layer x0 y0 x1 y1
  dict lappend openings [$layer getName] [pin_notch $x0 $y0 $x1 $y1 $die_w]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend openings [[$box getTechLayer] getName] [box_um $box]
    }
  }
}

# LEF: the writer's pins, then these obstructions
set obstructions {}
foreach layer $owned_layers {
  lappend obstructions $layer [free_rectangles $die_w $die_h [dict get $openings $layer]]
}
write_abstract_with $pins_lef $obstructions $build_dir/$design.lef
