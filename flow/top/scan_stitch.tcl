# bma scan stitch: the top's own flops at the ends of the chains
#
# Chains 0 to 7 enter tile 1 from scan_in, pass every tile and leave tile 16
# on its lockup latches. Here each of them goes on through one eighth of the
# top's clk flops to its scan_out, and chain 8 takes the pclk flops from
# scan_in[8] to scan_out[8]. A first global placement gives every flop a
# place. The clk flops are cut into eight bands of equal count from south to
# north, chain j taking band j, as the tile's scan_out pins rise with j, and
# each chain visits its flops nearest first from where it enters. The SDFH
# has only QN, so each flop inverts the chain.

source [file join [file dirname [info script]] .. common.tcl]

load_stage 4_clock_trunk
read_constraints stitch_sdc.txt

global_placement -density $place_density -random_seed $place_seed

set db [ord::get_db]
set block [ord::get_db_block]

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops by clock
# pclk reaches its flops straight from the pin. Every other flop hangs on the
# register branch of clk or behind one of its clock gates.
set apb_net [[$block findBTerm pclk] getNet]
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre_of [$inst getBBox]] x y
  if {[[$inst findITerm CLK] getNet] eq $apb_net} {
    lappend apb_flops [list $x $y $inst]
  } else {
    lappend core_flops [list $x $y $inst]
  }
}

# Nearest first from a start point
proc chain_order {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $flops {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $flops $best]
    lappend order $entry
    lassign $entry x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Threads the flops from the net that enters the chain to the scan_out port
proc stitch {chain entry order} {
  set previous $entry
  foreach item $order {
    set inst [lindex $item 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block scan_q_[$inst getId]]
      [$inst findITerm QN] connect $previous
    }
  }
  set port [$::block findBTerm scan_out\[$chain\]]
  set old [$port getNet]
  $port disconnect
  foreach iterm [$old getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  } else {
    $old rename scan_enter_$chain
  }
  $port connect $previous
  puts "scan chain $chain: [llength $order] top flops"
  return [llength $order]
}

# clk chains out of tile 16
set last_tile ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bma_tile" && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    if {$last_tile eq "" || $index > $last_index} {
      set last_tile $inst
      set last_index $index
    }
  }
}
set core_chains [llength [lsearch -all [lmap term [$last_tile getITerms] {[$term getMTerm] getName}] scan_out*]]
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set stitched 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set band [lrange $core_flops [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
  set pin [$last_tile findITerm scan_out\[$chain\]]
  lassign [centre_of [$pin getBBox]] x y
  incr stitched [stitch $chain [$pin getNet] [chain_order $band $x $y]]
}

# pclk chain
set chain $core_chains
set port [$block findBTerm scan_in\[$chain\]]
if {[$port getNet] eq "NULL"} {
  $port connect [odb::dbNet_create $block scan_in\[$chain\]]
}
lassign [centre_of [[lindex [$port getBPins] 0] getBBox]] x y
incr stitched [stitch $chain [$port getNet] [chain_order $apb_flops $x $y]]

set total [expr {[llength $core_flops] + [llength $apb_flops]}]
puts "scan stitch: $stitched of $total flops in [expr {$core_chains + 1}] chains"
if {$stitched != $total} {
  error "scan stitch: flops left out of the chains"
}

global_connect
save_stage 5_scan_stitch 1
