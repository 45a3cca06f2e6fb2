# bma static IR drop: a first estimate on the placed top

source [file join [file dirname [info script]] .. common.tcl]

load_stage 6_place
read_constraints ir_sdc.txt
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance, so the values of its
# extraction rules are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Macro power
# Each SRAM counts at the specification's 4 mW. The tiles draw a quarter of
# the SRAM block's power density over their own area until their own run
# gives a figure.
set block [ord::get_db_block]
set srams {}
set tiles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend srams $inst }
    bma_tile { lappend tiles $inst }
  }
}
proc bbox_union {insts} {
  set box [[lindex $insts 0] getBBox]
  set union [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach inst $insts {
    set box [$inst getBBox]
    set union [list [expr {min([lindex $union 0], [$box xMin])}] [expr {min([lindex $union 1], [$box yMin])}] \
      [expr {max([lindex $union 2], [$box xMax])}] [expr {max([lindex $union 3], [$box yMax])}]]
  }
  return [lmap value $union { ord::dbu_to_microns $value }]
}
lassign [bbox_union $srams] block_x0 block_y0 block_x1 block_y1
set block_area [expr {($block_x1 - $block_x0) * ($block_y1 - $block_y0)}]
set block_power [expr {[llength $srams] * $sram_power}]
set tile_box [[lindex $tiles 0] getBBox]
set tile_area [expr {[ord::dbu_to_microns [$tile_box dx]] * [ord::dbu_to_microns [$tile_box dy]]}]
set tile_power [expr {$block_power / $block_area * $tile_density_share * $tile_area}]
foreach inst $srams {
  set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
}
foreach inst $tiles {
  set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
}

# Clock cells
# Until the tree is built, each clock gate and trunk repeater drives all its
# sinks at once, and the register branch draws as much as a tree of many
# buffers will spread over the logic. Their power is left out here and given
# apart.
set kinds {}
foreach inst $srams {
  dict set kinds [$inst getName] sram
}
foreach inst $tiles {
  dict set kinds [$inst getName] tile
}
set clock_power 0.0
set scene [lindex [get_scenes] 0]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [string match clk_* [$inst getName]]} {
    dict set kinds [$inst getName] clock
    set clock_power [expr {$clock_power + [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]}]
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}

# Feed points
# The chip feeds the block through M9 at the points of a 50 um grid, offset
# half a pitch from the die's corner. Each point goes to the nearest M9
# strap of the net, as a square the strap's width across.
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]
set vdd [dict get $supply_volts $corner]
foreach net {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend centres [expr {[ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]}]
        set strap_width [ord::dbu_to_microns [$wire getDX]]
      }
    }
  }
  set centres [lsort -real -unique $centres]
  set sources $build_dir/reports/ir_sources_$net.csv
  set file [open $sources w]
  for {set y [expr {0.5 * $source_pitch}]} {$y < $die_h} {set y [expr {$y + $source_pitch}]} {
    for {set x [expr {0.5 * $source_pitch}]} {$x < $die_w} {set x [expr {$x + $source_pitch}]} {
      set best [lindex $centres 0]
      foreach centre $centres {
        if {abs($centre - $x) < abs($best - $x)} {
          set best $centre
        }
      }
      puts $file [format "%.3f, %.3f, %.3f, %.3f" $best $y $strap_width [expr {$net eq "VDD" ? $vdd : 0.0}]]
    }
  }
  close $file
  analyze_power_grid -net $net -vsrc $sources -voltage_file $build_dir/reports/ir_$net.csv
}

# Worst drop by kind of load
proc worst_drops {file level} {
  set worst {sram 0.0 tile 0.0 logic 0.0}
  set csv [open $file]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {abs($volts - $level)}]
    if {[dict exists $::kinds $inst]} {
      set kind [dict get $::kinds $inst]
    } else {
      set kind logic
    }
    if {$kind eq "clock"} {
      continue
    }
    dict set worst $kind [expr {max([dict get $worst $kind], $drop)}]
  }
  close $csv
  return $worst
}

set figures [open $build_dir/reports/ir.txt w]
puts $figures [format "supply_v %.3f\nsram_power_mw %.2f\ntile_power_mw %.2f\nclock_power_left_out_mw %.2f\nsource_pitch_um %.1f" \
  $vdd [expr {1e3 * $sram_power}] [expr {1e3 * $tile_power}] [expr {1e3 * $clock_power}] $source_pitch]
foreach net {VDD VSS} level [list $vdd 0.0] {
  dict for {kind drop} [worst_drops $build_dir/reports/ir_$net.csv $level] {
    puts $figures [format "%s_%s_drop_mv %.2f\n%s_%s_drop_pct %.2f" $net $kind [expr {1e3 * $drop}] \
      $net $kind [expr {100 * $drop / $vdd}]]
  }
}
close $figures
puts [exec cat $build_dir/reports/ir.txt]
