# bma metal-only revision: spares joined to the logic on the base's layout
#
# Every cell stays as the base placed it, fillers too. Only connections
# change: the used spares' inputs leave their cluster's tie-low, their
# outputs take the loads that metal_changes.tcl moves, and the nets that
# gain or lose a pin are routed again on the signal layers.

source [file join [file dirname [info script]] .. common.tcl]
set scene_corners {SS}
source $flow_dir/top/corners.tcl
source $flow_dir/top/figures.tcl
source $flow_dir/route.tcl
source $flow_dir/top/metal_changes.tcl

set base_dir [file normalize $::env(METAL_BASE)]
read_db $base_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing of the base, as sign-off reads it
# The SDC picks its port reference on extracted arrivals, so the parasitics
# are read ahead of it, and once more after it.
read_spef $base_dir/bma.spef
set clock_tree_built 1
read_constraints metal_sdc.txt
read_spef $base_dir/bma.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
report_timing_figures metal_start.txt {slow}

# Cells of the base
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "metal: no instance $name in the base" }
  return $inst
}

proc find_iterm {reference} {
  set slash [string last / $reference]
  set inst [find_inst [string range $reference 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "metal: no pin $reference in the base" }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {insts} {
  set xs [lmap inst $insts { lindex [centre $inst] 0 }]
  set ys [lmap inst $insts { lindex [centre $inst] 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Spares and their ties
# A spare is free while every input is on its cluster's tie-low net and no
# output has a load.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
    } elseif {$net eq "NULL" || ![string match u_spares.* [[[$net get1stITerm] getInst] getName]]} {
      return 0
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match u_spares.* [$inst getName]]} { lappend spares $inst }
}

proc nearest_spare {masters point} {
  set best {}
  foreach inst $::spares {
    if {[[$inst getMaster] getName] ni $masters || [dict exists $::used [$inst getName]]} continue
    if {![spare_free $inst]} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
  }
  if {$best eq ""} { error "metal: no free spare of $masters" }
  return [lindex $best 0]
}

proc writable {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::untouchable $object
  }
}

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc move_iterm {iterm net} {
  writable [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL"} { writable $old; touch $old }
  writable $net
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Changes
set used {}
set labels {}
set touched {}
set untouchable {}
global_route -start_incremental

foreach change $metal_changes {
  lassign $change kind label masters inputs loads
  set logic {}

  if {$kind eq "retie"} {
    set old_iterm [find_iterm $inputs]
    set net [$old_iterm getNet]
    set loads [lmap iterm [$net getITerms] { if {$iterm eq $old_iterm} continue; set iterm }]
    set logic [lmap iterm $loads { $iterm getInst }]
    set spare [nearest_spare $masters [centroid $logic]]
    set output [lindex [lmap iterm [$spare getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    writable [$old_iterm getInst]
    writable $net
    $old_iterm disconnect
    move_iterm $output $net

    # The old tie keeps an open net of its own, as an unused spare's output
    # does, so that it stays in the netlist as a cell.
    $old_iterm connect [odb::dbNet_create $block eco_${label}_open]
    dict set used [$spare getName] [list $label $logic]
    dict set labels $label $net
    continue
  }

  # Nets of the inputs and the loads
  # The spare goes near its loads, or near its input's driver where it
  # feeds another spare. Each input net then counts by its cell nearest to
  # that point.
  set load_iterms [lmap reference $loads { find_iterm $reference }]
  set logic [lmap iterm $load_iterms { $iterm getInst }]
  set input_nets {}
  foreach {pin reference} $inputs {
    if {[string match eco:* $reference]} {
      set net [dict get $labels [string range $reference 4 end]]
    } else {
      set iterm [find_iterm $reference]
      set net [$iterm getNet]
      if {![llength $load_iterms]} { lappend logic [$iterm getInst] }
    }
    lappend input_nets $pin $net
  }
  set point [centroid $logic]
  foreach {pin net} $input_nets {
    if {[string match eco_* [$net getName]]} continue
    set nearest [lindex [lsort -real -index 1 [lmap iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] x y
      list [$iterm getInst] [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }]] 0 0]
    if {$nearest ni $logic} { lappend logic $nearest }
  }
  set point [centroid $logic]

  set spare [nearest_spare $masters $point]
  dict set used [$spare getName] [list $label $logic]

  foreach {pin net} $input_nets {
    move_iterm [$spare findITerm $pin] $net
  }
  set net [odb::dbNet_create $block eco_$label]
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} { move_iterm $iterm $net }
  }
  foreach iterm $load_iterms { move_iterm $iterm $net }
  dict set labels $label $net
}

# Routing of the touched nets
# Their old wires go, so that no stub of a cut pin is left behind.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
route_detailed $build_dir/metal_markers.odb
foreach object $untouchable { $object setDoNotTouch 1 }

# Cells against the base
set added 0
set removed 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} { incr added; continue }
  lassign [dict get $base_cells $name] master location orient status
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
    incr moved
  }
}
dict for {name cell} $base_cells {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
set out [open $build_dir/reports/metal_figures.txt w]
puts $out "cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved nets_rerouted [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $out "  $name" }
close $out
if {$added || $removed || $resized || $moved} {
  error "metal: the cells differ from the base ($added added, $removed removed, $resized resized, $moved moved)"
}

# Used spares
# The distance is the largest from the spare to a cell that it drives.
set out [open $build_dir/reports/spares_used.tsv w]
puts $out [join {cell master cluster pins serves distance_um} \t]
dict for {name entry} $used {
  lassign $entry label logic
  set spare [$block findInst $name]
  regexp {g_cluster\\?\[(\d+)\\?\]} $name -> cluster
  set pins {}
  set serves {}
  foreach iterm [$spare getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $spare} { lappend serves [[$load getInst] getName] }
      }
    }
  }
  lassign [$spare getLocation] x y
  set distance 0
  foreach load $serves {
    lassign [[$block findInst $load] getLocation] lx ly
    set distance [expr {max($distance, abs($lx - $x) + abs($ly - $y))}]
  }
  puts $out [join [list [string map {\\ {}} $name] [[$spare getMaster] getName] $cluster [join $pins ,] \
    [string map {\\ {}} [join [lsort -unique $serves] ,]] [format %.2f [expr {double($distance) / $dbu}]]] \t]
}
close $out

save_stage final 1
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/bma.v
