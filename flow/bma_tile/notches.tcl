# bma_tile pin notches, shared by the floorplan's blockages and the abstract
#
# A notch is the region around a signal pin in which the tile keeps no metal
# of the pin's layer but the pin itself, and which the abstract leaves open
# for the top's wire to reach the pin. Sizes are in flow/bma_tile/settings.tcl.

source [file join [file dirname [info script]] .. pin_keepouts.tcl]

# A pin on the west or east edge gets a notch from the edge inward, any
# other pin one all round.
proc pin_notch {x0 y0 x1 y1 die_w} {
  if {$x0 <= 0.001} {
    return [list 0.0 [expr {$y0 - $::pin_notch_side}] $::pin_notch_depth [expr {$y1 + $::pin_notch_side}]]
  }
  if {$x1 >= $die_w - 0.001} {
    return [list [expr {$die_w - $::pin_notch_depth}] [expr {$y0 - $::pin_notch_side}] $die_w [expr {$y1 + $::pin_notch_side}]]
  }
  return [list [expr {$x0 - $::pin_notch_side}] [expr {$y0 - $::pin_notch_side}] [expr {$x1 + $::pin_notch_side}] [expr {$y1 + $::pin_notch_side}]]
}
