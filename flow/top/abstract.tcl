# bma abstract: the block's one LEF view, for the chip and the hand-off
#
# The writer gives the pins, the M9 straps among them as VDD and VSS. Its
# obstructions, the block's shapes grown, are replaced by the block's own
# layers obstructed whole but for the notch around each signal pin, and by
# the M8 straps as drawn, between which the chip may route on M8. The
# writer's obstructions on implant layers, which no router reads, go too.

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/top/notches.tcl

load_stage final
set block [ord::get_db_block]
lassign [die_size $block] die_w die_h
set pins_lef [write_writer_abstract]

# Notches by layer
# The north pins' notches are cut from their layer along y, so that the
# layer's obstructions come as one row of strips between the notches.
set notches [dict create]
foreach pin [signal_pin_boxes $block] {
  lassign $pin layer x0 y0 x1 y1
  dict lappend notches [$layer getName] [pin_notch $x0 $y0 $x1 $y1 $die_w $die_h]
}
proc transposed {rectangles} {
  lmap rectangle $rectangles { lassign $rectangle x0 y0 x1 y1; list $y0 $x0 $y1 $x1 }
}

set obstructions {}
foreach layer $obstructed_layers {
  set holes [expr {[dict exists $notches $layer] ? [dict get $notches $layer] : {}}]
  if {$layer eq $pin_layer_vertical} {
    set rectangles [transposed [free_rectangles $die_h $die_w [transposed $holes]]]
  } else {
    set rectangles [free_rectangles $die_w $die_h $holes]
  }
  lappend obstructions $layer $rectangles
}

# M8 straps
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
      lappend straps [box_um $box]
    }
  }
}
if {![llength $straps]} { error "abstract: no $strap_layer straps" }
lappend obstructions $strap_layer $straps

write_abstract_with $pins_lef $obstructions $build_dir/bma.lef
