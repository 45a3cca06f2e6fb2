# bma clock tree: the register tree behind a delay line, balanced to the tiles

source [file join [file dirname [info script]] .. common.tcl]
set scene_corners {SS FF}
source $flow_dir/top/corners.tcl
source $flow_dir/top/figures.tcl
source $::env(FLOW_HOOKS)

load_stage 6_place
read_constraints cts_sdc.txt

set db [ord::get_db]
set block [ord::get_db_block]

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM clock gates
# The tree builder would give the memories a macro tree of their own, which
# clocks them well ahead of the flip-flops. Each memory's clock gate comes
# off clk here and is hung on the register tree once it stands.
set sram_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set pin [$inst findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "SRAM [$inst getName] is clocked by [$gate getName], not by a clock gate"
    }
    lappend sram_pins $pin
    lappend sram_gates $gate
    [$pin getNet] setSigType CLOCK
    [$gate findITerm CLK] disconnect
  }
}

# Tree
# The trunk stays as it is: trees are built only on the register branch,
# behind each clock gate and on pclk.
set register_net [$block findNet clk_registers_net]
set gates {}
set tree_nets [list [$register_net getName] [[[$block findBTerm pclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gates} {
    lappend gates $inst
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers {*}[clock_tree_options $clock_max_skew]

# Nets and sinks of a tree, followed through its buffers
proc tree_below {net} {
  set nets [list $net]
  set buffers {}
  set sinks {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] || [string match clk_delay_* [$inst getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  dict create nets $nets buffers $buffers sinks $sinks
}

proc flop_pins {sinks} {
  set pins {}
  foreach iterm $sinks {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins [[$iterm getInst] getName]/CLK
    }
  }
  return $pins
}

# Timing on global routes
# Arrivals are read on global routes, which put the trunk and the tree on
# their layers. On placement estimates the tile pins came 20 ps later and
# their slew was twice as large.
set_routing_layers -signal $signal_layers -clock $clock_layers
proc route_estimate {} {
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

proc main_flop_mean {scene} {
  route_estimate
  dict get [arrival_spread [flop_pins [dict get [tree_below $::register_net] sinks]] $scene] mean
}

# Delay line
# The line runs from the register branch's repeater to the root of the tree,
# its stages spread evenly between the two. Its length is set so that the
# flip-flops outside the clock gates meet the tiles' registers at SS. Each
# stage is a pair of the line's inverters, whose delay falls from SS to FF
# about as much as the trunk's, so that the balance at SS holds at FF (see
# flow/top/settings.tcl). The first inverter of a pair is named *_a; its
# output is inverted and is never a tap.
set line {}
set tree_roots {}
foreach iterm [$register_net getITerms] {
  if {[$iterm isInputSignal]} { lappend tree_roots $iterm }
}
lassign [centre [[$register_net getFirstOutput] getBBox]] line_x0 line_y0
lassign [centre [[lindex $tree_roots 0] getBBox]] line_x1 line_y1

proc line_end {} {
  if {[llength $::line] == 0} { return $::register_net }
  return [[[lindex $::line end] findITerm Y] getNet]
}

proc move_tree_roots {net} {
  foreach iterm $::tree_roots {
    $iterm disconnect
    $iterm connect $net
  }
}

proc set_line_length {count} {
  while {[llength $::line] > 2 * $count} {
    set first [lindex $::line end-1]
    move_tree_roots [[$first findITerm A] getNet]
    foreach inst [list [lindex $::line end] $first] {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    set ::line [lrange $::line 0 end-2]
  }
  while {[llength $::line] < 2 * $count} {
    set stage [expr {[llength $::line] / 2}]
    foreach name [list clk_delay_${stage}_a clk_delay_$stage] {
      set inst [odb::dbInst_create $::block [$::db findMaster $::line_inverter] $name]
      set output [odb::dbNet_create $::block ${name}_net]
      $output setSigType CLOCK
      [$inst findITerm A] connect [line_end]
      [$inst findITerm Y] connect $output
      lappend ::line $inst
    }
    move_tree_roots [line_end]
  }
  set steps [expr {[llength $::line] + 1}]
  set step 0
  foreach inst $::line {
    incr step
    set x [expr {$::line_x0 + ($::line_x1 - $::line_x0) * $step / $steps}]
    set y [expr {$::line_y0 + ($::line_y1 - $::line_y0) * $step / $steps}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}

# The line is cut to the longest length that keeps the flip-flops at or
# before the aim, never after it. The stream ports' budgets count from the
# block's mean register clock, and a late top turns them into hold paths at
# FF whose delay cells cost twice their delay in setup at SS: one stage late
# (release 1.5's first layout, +2.5 ps against release 1.4's -9.6) took the
# m_axis_tready paths from 37.8 to 1.1 ps of setup.
set start [main_flop_mean slow]
set aim [dict get [tile_register_arrival slow] aim]
set step 25.0
set length [expr {max(1, int(round(($aim - $start) / $step)))}]
for {set round 0} {$round < 4} {incr round} {
  set_line_length $length
  set reached [main_flop_mean slow]
  set step [expr {($reached - $start) / $length}]
  puts [format "delay line: %d stages, %.1f ps each, flip-flops at %.1f ps against %.1f" $length $step $reached $aim]
  set next [expr {max(0, $length + int(floor(($aim - $reached) / $step)))}]
  if {$next == $length} break
  set length $next
}

# Clock gates
# A gate's flip-flops come after the gate and its own tree. Each gate gets a
# buffer of its own, tapped from the net of the line or tree whose arrival
# brings the gate's flip-flops to the aim. It stands halfway between that
# net's driver and the gate: the wire of over 100 um from the channel to the
# gates, driven whole from the channel, gave the gates' clock pins 98 ps of
# slew at SS. The buffer and wire are counted as they were on the last net,
# and each round runs on fresh routes.
proc net_arrivals {scene} {
  set arrivals {}
  foreach net [dict get [tree_below $::register_net] nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match clk_gate_* [[$driver getInst] getName]] \
        || [string match clk_delay_*_a [[$driver getInst] getName]]} continue
    set arrival [rise_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] $scene]
    if {$arrival ne ""} { dict set arrivals $net [middle $arrival] }
  }
  return $arrivals
}

proc place_beside {inst net} {
  lassign [centre [[[$net getFirstOutput] getInst] getBBox]] x y
  set y [expr {$y + [dbu 0.27]}]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre [[$iterm getInst] getBBox]] load_x load_y
    set x [expr {($x + $load_x) / 2}]
    set y [expr {($y + $load_y) / 2}]
    break
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set taps {}
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set name clk_gate_[llength $taps]
  set tap [odb::dbInst_create $block [$db findMaster [lindex $tap_buffers 2]] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $clock_pin disconnect
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $output
  $clock_pin connect $output
  place_beside $tap $net
  lappend taps $tap
}

set best_taps {}
for {set round 0} {$round < 6} {incr round} {
  route_estimate
  set arrivals [net_arrivals slow]
  set moved 0
  foreach gate $gates tap $taps {
    set input [$tap findITerm A]
    set gated [dict get [tree_below [[$gate findITerm GCLK] getNet]] sinks]
    set late [expr {[dict get [arrival_spread [flop_pins $gated] slow] mean] - $aim}]
    if {![dict exists $best_taps $tap] || abs($late) < abs([lindex [dict get $best_taps $tap] 1])} {
      dict set best_taps $tap [list [$input getNet] $late]
    }
    if {abs($late) <= $step / 2} continue
    set pin_arrival [middle [rise_arrival [$gate getName]/CLK slow]]
    set behind [expr {$pin_arrival - [dict get $arrivals [$input getNet]]}]
    set wanted [expr {$pin_arrival - $late - $behind}]
    set best ""
    dict for {net arrival} $arrivals {
      if {$best eq "" || abs($arrival - $wanted) < abs([dict get $arrivals $best] - $wanted)} { set best $net }
    }
    if {$best eq [$input getNet]} continue
    $input disconnect
    $input connect $best
    place_beside $tap $best
    incr moved
    puts [format "clock gate %s: flip-flops %.1f ps off the aim, tapped from %s" [$gate getName] $late [$best getName]]
  }
  if {!$moved} break
}

# Each gate keeps the tap that came nearest the aim.
dict for {tap choice} $best_taps {
  set input [$tap findITerm A]
  lassign $choice net late
  if {$net ne [$input getNet]} {
    $input disconnect
    $input connect $net
    place_beside $tap $net
  }
}

# Trim
# A gate still off by more than a third of a line step tries each size of
# its buffer, which moves its flip-flops by up to 20 ps, and keeps the best.
proc gate_offsets {} {
  route_estimate
  set offsets {}
  foreach gate $::gates tap $::taps {
    set gated [dict get [tree_below [[$gate findITerm GCLK] getNet]] sinks]
    dict set offsets $tap [expr {[dict get [arrival_spread [flop_pins $gated] slow] mean] - $::aim}]
  }
  return $offsets
}

set offsets [gate_offsets]
set trimmed {}
foreach tap $taps {
  if {abs([dict get $offsets $tap]) > $step / 3} { lappend trimmed $tap }
}
set sizes {}
set slews {}
foreach master $tap_buffers {
  foreach tap $trimmed { $tap swapMaster [$db findMaster $master] }
  dict set sizes $master [gate_offsets]
  foreach gate $gates tap $taps {
    if {$tap in $trimmed} { dict set slews $master $tap [rise_slew [$gate getName]/CLK slow] }
  }
}
# A size whose wire reaches the gate with a slew over the limit is passed
# over; the constraints hold clock pins to 80 ps at SS, and the extracted
# wire adds to the estimate.
foreach tap $trimmed {
  set best ""
  dict for {master offsets} $sizes {
    if {[dict get $slews $master $tap] > $tap_slew_limit} continue
    if {$best eq "" || abs([dict get $offsets $tap]) < abs([dict get $sizes $best $tap])} { set best $master }
  }
  if {$best eq ""} { set best [lindex $tap_buffers end] }
  $tap swapMaster [$db findMaster $best]
}
dict for {tap late} [gate_offsets] {
  puts [format "clock gate tap %s (%s) on %s: flip-flops %.1f ps off the aim" [$tap getName] \
    [[$tap getMaster] getName] [[[$tap findITerm A] getNet] getName] $late]
}

# SRAM clock gates
# Each memory's clock gate stands beside its clock pin and is driven from the
# same net as the nearest leaf buffer, so that the memory is clocked with the
# leaves.
set leaves {}
foreach inst [dict get [tree_below $register_net] buffers] {
  set output [[$inst findITerm Y] getNet]
  if {[llength [flop_pins [$output getITerms]]]} { lappend leaves $inst }
}
foreach pin $sram_pins gate $sram_gates {
  lassign [centre [$pin getBBox]] x y
  set nearest ""
  foreach leaf $leaves {
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $leaf] }
  }
  set leaf [lindex $nearest 1]
  [$gate findITerm CLK] connect [[$leaf findITerm A] getNet]
  set side [expr {[lindex [centre [[$pin getInst] getBBox]] 0] < $x ? 1 : -1}]
  $gate setLocation [expr {$x + $side * [dbu 1.0]}] $y
  $gate setPlacementStatus PLACED
}

# Each memory's gate takes the smallest size that keeps the clock pin's slew
# within the gates' limit at SS.
route_estimate
set sram_slews {}
foreach master [lreverse $sram_gate_cells] {
  foreach gate $sram_gates { $gate swapMaster [$db findMaster $master] }
  route_estimate
  foreach pin $sram_pins gate $sram_gates {
    set name [[$pin getInst] getName]/clk
    dict set sram_slews $gate $master [rise_slew $name slow]
  }
}
foreach pin $sram_pins gate $sram_gates {
  set best [lindex $sram_gate_cells end]
  foreach master $sram_gate_cells {
    if {[dict get $sram_slews $gate $master] <= $tap_slew_limit} {
      set best $master
      break
    }
  }
  $gate swapMaster [$db findMaster $best]
  puts [format "SRAM clock gate %s (%s): %.1f ps of slew at SS" [$gate getName] $best \
    [dict get $sram_slews $gate $best]]
}

# Port registers
# The stream ports' budgets count from the block's mean register clock, so a
# stream register that its leaf clocks late loses that much hold at FF to
# the inputs, and hold cells there cost setup at SS on the same paths, while
# one clocked early loses setup at SS outright. The late and the early ones
# of each leaf move to a buffer of their own, driven from the leaf's input
# and placed among them, whose size is then chosen to bring them nearest the
# mean at FF. On release 1.5's first layouts, with only the late ones moved,
# the output buffer's count sat on a leaf 20 ps early and lost that much
# setup at SS to m_axis_tready.
proc stream_register_clock_pins {} {
  set inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast m_axis_tready}]
  set outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast}]
  set found {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set found $inst 1 }
  }
  dict keys $found
}

proc flop_mean {scene} {
  dict get [arrival_spread [flop_pins [dict get [tree_below $::register_net] sinks]] $scene] mean
}

route_estimate
set mean [flop_mean fast]
set late {}
foreach inst [stream_register_clock_pins] {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] ni $leaves} continue
  if {abs([middle [rise_arrival [$inst getName]/CLK fast]] - $mean) > $port_late} {
    dict lappend late [$driver getInst] $inst
  }
}
set port_buffers {}
dict for {leaf registers} $late {
  set name clk_port_[llength $port_buffers]
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  set x 0
  set y 0
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $output
    lassign [centre [$inst getBBox]] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  $buffer setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer
  puts "port registers: [llength $registers] of [$leaf getName] to $name"
}

proc port_offsets {} {
  route_estimate
  set mean [flop_mean fast]
  set offsets {}
  foreach buffer $::port_buffers {
    set pins [flop_pins [[[$buffer findITerm Y] getNet] getITerms]]
    dict set offsets $buffer [expr {[dict get [arrival_spread $pins fast] mean] - $mean}]
  }
  return $offsets
}

# Each buffer is tapped from the tree's net whose arrival makes up the
# offset, as the clock gates' buffers are, for a few rounds, and keeps the
# tap that came nearest the mean.
set best_port_taps {}
for {set round 0} {$round < 4 && [llength $port_buffers]} {incr round} {
  set offsets [port_offsets]
  set arrivals [net_arrivals fast]
  set moved 0
  foreach buffer $port_buffers {
    set offset [dict get $offsets $buffer]
    set input [$buffer findITerm A]
    if {![dict exists $best_port_taps $buffer] || abs($offset) < abs([lindex [dict get $best_port_taps $buffer] 1])} {
      dict set best_port_taps $buffer [list [$input getNet] $offset]
    }
    if {abs($offset) <= 2.0} continue
    set wanted [expr {[dict get $arrivals [$input getNet]] - $offset}]
    set best ""
    dict for {net arrival} $arrivals {
      if {[string match clk_port_* [[[$net getFirstOutput] getInst] getName]]} continue
      if {$best eq "" || abs($arrival - $wanted) < abs([dict get $arrivals $best] - $wanted)} { set best $net }
    }
    if {$best eq [$input getNet]} continue
    $input disconnect
    $input connect $best
    incr moved
    puts [format "port buffer %s: %.1f ps off the mean at FF, tapped from %s" [$buffer getName] $offset [$best getName]]
  }
  if {!$moved} break
}
dict for {buffer choice} $best_port_taps {
  set input [$buffer findITerm A]
  if {[lindex $choice 0] ne [$input getNet]} {
    $input disconnect
    $input connect [lindex $choice 0]
  }
}

# Sizes whose slew at the registers' clock pins is over the taps' limit are
# passed over, as for the clock gates' taps: chosen by offset alone, a BUFx3
# with 46 input registers gave them 105.8 ps at SS after routing.
if {[llength $port_buffers]} {
  set sizes {}
  set slews {}
  foreach master $tap_buffers {
    foreach buffer $port_buffers { $buffer swapMaster [$db findMaster $master] }
    dict set sizes $master [port_offsets]
    foreach buffer $port_buffers {
      set worst 0.0
      foreach pin [flop_pins [[[$buffer findITerm Y] getNet] getITerms]] {
        set worst [expr {max($worst, [rise_slew $pin slow])}]
      }
      dict set slews $master $buffer $worst
    }
  }
  foreach buffer $port_buffers {
    set best ""
    dict for {master offsets} $sizes {
      if {[dict get $slews $master $buffer] > $tap_slew_limit} continue
      if {$best eq "" || abs([dict get $offsets $buffer]) < abs([dict get $sizes $best $buffer])} { set best $master }
    }
    if {$best eq ""} { set best [lindex $tap_buffers end] }
    $buffer swapMaster [$db findMaster $best]
  }
  dict for {buffer offset} [port_offsets] {
    puts [format "port buffer %s (%s): stream registers %.1f ps off the mean at FF, slew %.1f ps at SS" \
      [$buffer getName] [[$buffer getMaster] getName] $offset \
      [dict get $slews [[$buffer getMaster] getName] $buffer]]
  }
}

foreach inst [concat $line $taps $port_buffers $sram_gates] {
  set_dont_touch [get_cells [$inst getName]]
}

route_estimate
check_placement -verbose

# Reports
report_to cts_tree.txt {
  report_clock_latency -digits 1
  report_clock_latency -digits 1 -include_internal_latency
}
report_clock_figures cts_clock.txt {slow fast}
report_clock_slew cts_slew.txt {slow}
report_cell_figures cts_cells.txt

save_stage 7_cts 1
