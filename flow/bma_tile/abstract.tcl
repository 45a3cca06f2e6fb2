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
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

set pins_lef $build_dir/scratch/abstract_pins.lef
file mkdir [file dirname $pins_lef]
write_abstract_lef $pins_lef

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

# The die less the openings, as rectangles: the die is cut into slabs at
# every opening's x edges, each slab's free y intervals become rectangles,
# and equal intervals of neighbouring slabs join.
proc clip {value low high} { expr {min($high, max($low, $value))} }

proc free_rectangles {width height holes} {
  set xs [list 0.0 $width]
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    lappend xs [clip $x0 0.0 $width] [clip $x1 0.0 $width]
  }
  set xs [lsort -real -unique $xs]
  set open [dict create]
  set done {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set a [lindex $xs $i]
    set b [lindex $xs [expr {$i + 1}]]
    if {$b - $a < 1e-6} continue
    set taken {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$x0 <= $a + 1e-6 && $x1 >= $b - 1e-6} {
        lappend taken [list [clip $y0 0.0 $height] [clip $y1 0.0 $height]]
      }
    }
    set free {}
    set y 0.0
    foreach interval [lsort -real -index 0 $taken] {
      lassign $interval y0 y1
      if {$y0 > $y + 1e-6} { lappend free [list $y $y0] }
      set y [expr {max($y, $y1)}]
    }
    if {$height > $y + 1e-6} { lappend free [list $y $height] }
    set next [dict create]
    foreach interval $free {
      if {[dict exists $open $interval]} {
        dict set next $interval [dict get $open $interval]
        dict unset open $interval
      } else {
        dict set next $interval $a
      }
    }
    dict for {interval start} $open {
      lappend done [list $start {*}[lindex $interval 0] $a [lindex $interval 1]]
    }
    set open $next
  }
  dict for {interval start} $open {
    lappend done [list $start [lindex $interval 0] $width [lindex $interval 1]]
  }
  return $done
}

# LEF: the writer's text up to its obstructions, then these
set file [open $pins_lef]
set text [read $file]
close $file
set start [string first "\n  OBS" $text]
set end [string first "\nEND $design" $text]
if {$start < 0 || $end < 0} { error "abstract: the writer's LEF has no OBS section or no END $design" }

set obstructions "\n  OBS"
set counts {}
foreach layer $owned_layers {
  set rectangles [free_rectangles $die_w $die_h [dict get $openings $layer]]
  append obstructions "\n    LAYER $layer ;"
  foreach rectangle $rectangles {
    append obstructions "\n      RECT [join [lmap value $rectangle { format %.3f $value }] { }] ;"
  }
  lappend counts "$layer [llength $rectangles]"
}
append obstructions "\n  END"

set file [open $build_dir/$design.lef w]
puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obstructions[string range $text $end end]"
close $file
puts "abstract: obstructions by layer: [join $counts {, }]"
