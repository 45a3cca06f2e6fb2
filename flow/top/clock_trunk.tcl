# bma clock trunk: the repeated row trunks to the tiles' clk pins
#
# The clk pin feeds a root at mid height in the SRAM channel. From there two
# legs of equal length run up and down the channel to the north and south
# margins and along them to the middle of each tile row. Each row is then a
# binary tree of repeaters in its margin, and the last level drives an M7
# drop to the clk pins of two tiles. The top's own registers and the SRAMs
# hang on a branch off the root, for the tree builder to balance later.

source [file join [file dirname [info script]] .. common.tcl]

load_stage 3_power_grid

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster $trunk_buffer]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# Sites taken
# A repeater goes on the row nearest its planned place, at the nearest sites
# that no tap, macro or earlier repeater holds.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc free_at {x0 y0 x1 y1} {
  foreach box $::taken {
    lassign $box a b c d
    if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} {
      return 0
    }
  }
  return 1
}

proc place_repeater {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [dbu $x] || [$box xMax] < [dbu $x]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - [dbu $y])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set start [expr {round(([dbu $x] - $width / 2 - $origin) / double($site))}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20} {
    set x0 [expr {$origin + ($start + $step) * $site}]
    set x1 [expr {$x0 + $width}]
    if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && [free_at $x0 [$box yMin] $x1 [$box yMax]]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x0 [$box yMin]
      $inst setPlacementStatus FIRM
      lappend ::taken [list $x0 [$box yMin] $x1 [$box yMax]]
      return
    }
  }
  error "clock trunk: no room for [$inst getName] near $x $y"
}

set repeaters {}
proc repeater {name input x y {master {}}} {
  if {$master eq ""} { set master $::buffer_master }
  set inst [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_repeater $inst $x $y
  lappend ::repeaters $inst
  return $output
}

# Binary tree over the sinks of a row, split at the middle by x
proc row_tree {name sinks net y} {
  if {[llength $sinks] <= 2} {
    foreach sink $sinks {
      [lindex $sink 1] connect $net
    }
    return
  }
  set half [expr {[llength $sinks] / 2}]
  foreach part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] side {w e} {
    set x [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
    row_tree ${name}$side $part [repeater ${name}$side $net $x $y] $y
  }
}

# Geometry
# Each trunk runs on the row in the middle of its margin. The root stands
# halfway between the two trunk rows, in the middle of the SRAM channel.
set tile_pins {north {} south {}}
set rows_bottom 1e9
set rows_top 0
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    bma_tile {
      set pin [$inst findITerm clk]
      set box [$pin getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set row [expr {[$inst getOrient] eq "R0" ? "north" : "south"}]
      dict lappend tile_pins $row [list $x $pin]
      set rows_bottom [expr {min($rows_bottom, [microns [[$inst getBBox] yMin]])}]
      set rows_top [expr {max($rows_top, [microns [[$inst getBBox] yMax]])}]
    }
    fakeram_256x64 {
      lappend srams $inst
    }
  }
}
set core [$block getCoreArea]
set north_y [expr {($rows_top + [microns [$core yMax]]) / 2}]
set south_y [expr {($rows_bottom + [microns [$core yMin]]) / 2}]
set root_y [expr {($north_y + $south_y) / 2}]
set sram_left 1e9
set sram_right 0
foreach inst $srams {
  set box [$inst getBBox]
  set sram_left [expr {min($sram_left, [microns [$box xMax]])}]
  set sram_right [expr {max($sram_right, [microns [$box xMin]])}]
}
set root_x [expr {($sram_left + $sram_right) / 2}]
set middle_x [expr {0.0}]
foreach sink [dict get $tile_pins north] {
  set middle_x [expr {$middle_x + [lindex $sink 0] / [llength [dict get $tile_pins north]]}]
}

# Root
# A repeater at the pin drives the root over the channel. Every load of clk
# other than the tiles moves to the register branch.
set clock_net [[$block findBTerm clk] getNet]
set loads {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getMaster] ne [$db findMaster bma_tile]} {
    lappend loads $iterm
  }
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_net [repeater clk_trunk_pin $clock_net [microns [$pin_box xMin]] [microns [$core yMax]]]
set root_net [repeater clk_trunk_root $pin_net $root_x $root_y [$db findMaster $trunk_root_buffer]]
set register_net [repeater clk_registers $root_net [expr {$root_x + 2.0}] $root_y]
foreach iterm $loads {
  $iterm connect $register_net
}

# Legs and rows
foreach row {north south} y [list $north_y $south_y] {
  set corner_net [repeater clk_trunk_${row}_corner $root_net $root_x $y]
  set legs [expr {max(1, int(ceil(($middle_x - $root_x) / $trunk_repeat)))}]
  set leg_net $corner_net
  for {set step 1} {$step < $legs} {incr step} {
    set x [expr {$root_x + $step * ($middle_x - $root_x) / $legs}]
    set leg_net [repeater clk_trunk_${row}_leg$step $leg_net $x $y]
  }
  set sinks [lsort -real -index 0 [dict get $tile_pins $row]]
  set row_net [repeater clk_trunk_${row} $leg_net $middle_x $y]
  row_tree clk_trunk_${row}_ $sinks $row_net $y
}
foreach inst $repeaters {
  set_dont_touch [get_cells [$inst getName]]
}
global_connect

# Trunk wires
# The trunk's nets are routed at twice the width and spacing. At the
# default rule the router took the north legs on M4 and the south legs on
# M6, and the north row's pins came 30 ps after the south row's on the
# global routes; at double width the rows came within 13 ps.
create_ndr -name clock_trunk -width *2 -spacing *2
assign_ndr -ndr clock_trunk -net [$clock_net getName]
foreach inst $repeaters {
  set net [[$inst findITerm Y] getNet]
  if {$net ne $register_net} { assign_ndr -ndr clock_trunk -net [$net getName] }
}

# Plan
set plan [open $build_dir/reports/clock_trunk.txt w]
puts $plan [format "root %.2f %.2f\ntrunk rows north %.2f south %.2f\nrow middle %.2f\nrepeaters %d" \
  $root_x $root_y $north_y $south_y $middle_x [llength $repeaters]]
foreach inst $repeaters {
  set box [$inst getBBox]
  set input [[[$inst findITerm A] getNet] getName]
  puts $plan [format "%-28s %8.2f %8.2f  from %s" [$inst getName] [microns [$box xMin]] [microns [$box yMin]] $input]
}
foreach row {north south} {
  foreach sink [dict get $tile_pins $row] {
    set pin [lindex $sink 1]
    puts $plan [format "%-28s clk from %s" [[$pin getInst] getName] [[$pin getNet] getName]]
  }
}
close $plan
puts [exec cat $build_dir/reports/clock_trunk.txt]

save_stage 4_clock_trunk 1
