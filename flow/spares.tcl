# ECO reserve of both levels: spare clusters on a grid, fixed before placement
#
# A cluster's RVT cells and its tie-high fill one row, its LVT cells and its
# tie-low the row above, side by side in a fixed order, centred on a grid
# point. The grid is staggered: points stand pitch_x apart along every
# second row of the grid, and the rows between them are offset by half a
# pitch, so that no point of the logic area is farther from a cluster than
# about a quarter of pitch_x plus half of pitch_y (x plus y).

set spare_order {tie_hi inv_small inv_large buf_small buf_large nand2 nor2 aoi21 oai21 xor2 dff}

# Cells of each cluster, by index, each row in spare_order
proc spare_clusters {} {
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_spares\.g_cluster\[(\d+)\]\.u_cluster\.u_(\w+)$} $name -> index cell]} continue
    dict set clusters $index $cell $inst
  }
  set rows {}
  dict for {index cells} $clusters {
    set lower {}
    set upper {}
    foreach cell $::spare_order {
      switch -- $cell {
        tie_hi { lappend lower [dict get $cells tie_hi]; lappend upper [dict get $cells tie_lo] }
        default { lappend lower [dict get $cells ${cell}_r]; lappend upper [dict get $cells ${cell}_l] }
      }
    }
    dict set rows $index [list $lower $upper]
  }
  return $rows
}

# Ties of the spares
# Synthesis gives each constant input of a multi-input spare a tie cell of
# its own, named after the spare. Every spare input goes back to its
# cluster's tie-low, as the RTL has it, and those extra ties are removed, so
# that a cluster is exactly its set of cells and one net holds its inputs.
# The spares and that net are marked do-not-touch, so that no repair splits
# the net again or resizes a spare.
proc tie_spare_inputs {} {
  set block [ord::get_db_block]
  set removed 0
  dict for {index rows} [spare_clusters] {
    lassign $rows lower upper
    set tie [lindex $upper 0]
    set low [[$tie findITerm L] getNet]
    if {$low eq "NULL"} {
      set low [odb::dbNet_create $block "[$tie getName]_net"]
      [$tie findITerm L] connect $low
    }
    $low setDoNotTouch 1
    foreach inst [concat $lower $upper] { $inst setDoNotTouch 1 }
    foreach inst [concat [lrange $lower 1 end] [lrange $upper 1 end]] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq $low} continue
        $iterm disconnect
        $iterm connect $low
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_spares\..*_\d+$} $name] || ![string match TIE* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} { error "spare ties: [$inst getName] still drives [$net getName]" }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
  return $removed
}

proc row_width {insts} {
  set width 0
  foreach inst $insts { incr width [[$inst getMaster] getWidth] }
  return $width
}

# The row whose bottom is at y (dbu) and which holds x0 to x1, or NULL
proc row_at {y x0 x1} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} { return $row }
  }
  return NULL
}

# True where no placed cell and no cluster site taken before overlaps the box
set spare_taken {}
proc box_free {x0 y0 x1 y1} {
  foreach taken $::spare_taken {
    lassign $taken a0 b0 a1 b1
    if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} { return 0 }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { return 0 }
  }
  return 1
}

# Free footprint of a cluster near the point (um): returns {x y} of its
# lower left corner in dbu, or {} if the rows there cannot take it. The
# footprint may shift by up to 3 um along the rows to clear taps, and by up
# to four rows to clear a macro's edge.
proc cluster_site {x y width} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_w [$site getWidth]
  set row_h [$site getHeight]
  set core [$block getCoreArea]
  set y0 [expr {[$core yMin] + int(round(([ord::microns_to_dbu $y] - [$core yMin]) / double($row_h) - 1.0)) * $row_h}]
  set centre [expr {[ord::microns_to_dbu $x] - $width / 2}]
  set base [expr {[$core xMin] + int(round(($centre - [$core xMin]) / double($site_w))) * $site_w}]
  foreach rows {0 1 -1 2 -2 3 -3 4 -4} {
    set y [expr {$y0 + $rows * $row_h}]
    for {set step 0} {$step * $site_w <= [ord::microns_to_dbu 3.0]} {incr step} {
      foreach x0 [list [expr {$base + $step * $site_w}] [expr {$base - $step * $site_w}]] {
        set x1 [expr {$x0 + $width}]
        if {[row_at $y $x0 $x1] eq "NULL" || [row_at [expr {$y + $row_h}] $x0 $x1] eq "NULL"} continue
        if {[box_free $x0 $y $x1 [expr {$y + 2 * $row_h}]]} { return [list $x0 $y] }
      }
    }
  }
  return {}
}

proc place_row {insts x y} {
  set row [row_at $y $x [expr {$x + [row_width $insts]}]]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
}

# Width of a cluster's footprint, in dbu
proc cluster_width {} {
  set clusters [spare_clusters]
  if {![dict size $clusters]} { error "spare grid: the netlist has no spare cluster" }
  lassign [dict get $clusters [lindex [dict keys $clusters] 0]] lower upper
  expr {max([row_width $lower], [row_width $upper])}
}

# Free footprints at the grid points inside the box {x0 y0 x1 y1} (um),
# grid rows from the south
proc spare_sites {box pitch_x pitch_y} {
  lassign $box x0 y0 x1 y1
  set width [cluster_width]
  set row_h [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set sites {}
  set rows [expr {max(1, int(floor(($y1 - $y0) / $pitch_y)))}]
  set columns [expr {int(round(($x1 - $x0) / $pitch_x))}]
  for {set r 0} {$r < $rows} {incr r} {
    set y [expr {$y0 + ($r + 0.5) * ($y1 - $y0) / $rows}]
    set offset [expr {$r % 2 ? 0.0 : 0.5}]
    for {set c 0} {$c < $columns + ($r % 2 ? 1 : 0)} {incr c} {
      set x [expr {$x0 + ($c + $offset) * $pitch_x}]
      if {$x <= $x0 || $x >= $x1} continue
      set site [cluster_site $x $y $width]
      if {![llength $site]} continue
      lappend sites $site
      lassign $site sx sy
      lappend ::spare_taken [list $sx $sy [expr {$sx + $width}] [expr {$sy + 2 * $row_h}]]
    }
  }
  return $sites
}

# The clusters, in index order, on the sites; their count must be the
# netlist's
proc place_spare_clusters {sites} {
  set clusters [spare_clusters]
  if {[llength $sites] != [dict size $clusters]} {
    error "spare grid: [llength $sites] free grid points for [dict size $clusters] clusters"
  }
  set row_h [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  foreach site $sites index [lsort -integer [dict keys $clusters]] {
    lassign $site x y
    lassign [dict get $clusters $index] lower upper
    place_row $lower $x $y
    place_row $upper $x [expr {$y + $row_h}]
  }
  return [llength $sites]
}
