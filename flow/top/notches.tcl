# bma pin notches, shared by the floorplan's blockages and the abstract

source [file join [file dirname [info script]] .. pin_keepouts.tcl]

# The pin grown by the ring on every side that lies inside the die
proc pin_notch {x0 y0 x1 y1 die_w die_h} {
  set ring $::pin_notch_ring
  list [expr {max(0.0, $x0 - $ring)}] [expr {max(0.0, $y0 - $ring)}] \
    [expr {min($die_w, $x1 + $ring)}] [expr {min($die_h, $y1 + $ring)}]
}
