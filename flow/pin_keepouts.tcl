# Pin keep-outs: signal pin shapes and the obstructions around their notches

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

# The die's width and height, in microns
proc die_size {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  list [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]
}

# The abstract writer's LEF of the loaded level, whose obstructions
# write_abstract_with replaces; returns its path
proc write_writer_abstract {} {
  set pins_lef $::build_dir/scratch/abstract_pins.lef
  file mkdir [file dirname $pins_lef]
  write_abstract_lef $pins_lef
  return $pins_lef
}

# Routing blockages on a layer, one for each rectangle {x0 y0 x1 y1} in
# microns that is not empty; returns how many were made
proc add_blockages {block layer rectangles} {
  set dbu [$block getDbUnitsPerMicron]
  set made 0
  foreach rectangle $rectangles {
    lassign $rectangle a b c d
    if {$c - $a < 0.001 || $d - $b < 0.001} continue
    odb::dbObstruction_create $block $layer [expr {round($a * $dbu)}] [expr {round($b * $dbu)}] \
      [expr {round($c * $dbu)}] [expr {round($d * $dbu)}]
    incr made
  }
  return $made
}

# Signal pin shapes: {layer x0 y0 x1 y1}, in microns
proc signal_pin_boxes {block} {
  set boxes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] {*}[box_um $box]]
      }
    }
  }
  return $boxes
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


# The writer's LEF text up to its obstructions, then the given ones: a list
# of layer names and rectangle lists
proc write_abstract_with {writer_lef obstructions out_lef} {
  set file [open $writer_lef]
  set text [read $file]
  close $file
  set macro [[ord::get_db_block] getName]
  set start [string first "\n  OBS" $text]
  set end [string first "\nEND $macro" $text]
  if {$start < 0 || $end < 0} { error "abstract: the writer's LEF has no OBS section or no END $macro" }

  set section "\n  OBS"
  set counts {}
  foreach {layer rectangles} $obstructions {
    append section "\n    LAYER $layer ;"
    foreach rectangle $rectangles {
      append section "\n      RECT [join [lmap value $rectangle { format %.3f $value }] { }] ;"
    }
    lappend counts "$layer [llength $rectangles]"
  }
  append section "\n  END"

  set file [open $out_lef w]
  puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$section[string range $text $end end]"
  close $file
  puts "abstract: obstructions by layer: [join $counts {, }]"
}
