# bma_tile scan stitch: eight chains by location, each ending on a lockup latch
#
# A first global placement gives every scan flop a place. The flops are then
# cut into eight bands of equal count from south to north, chain j taking
# band j, whose middle holds its scan_in and scan_out pins. Each band runs as
# a serpentine of three stripes (west to east, back, and west to east again),
# so that every chain crosses the tile from the west edge to the east edge.
# The SDFH has only QN, so each flop inverts the chain. The last flop feeds a
# lockup latch on the ungated clock, which opens on the falling edge and holds
# the segment's last bit for the next tile across their clock skew.

source [file join [file dirname [info script]] .. common.tcl]

load_stage 3_power_grid
read_constraints stitch_sdc.txt

global_placement -density $place_density -random_seed $place_seed

set db [ord::get_db]
set block [ord::get_db_block]

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre_of $inst] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

set clock_net [[$block findBTerm clk] getNet]
set lockup_master [$db findMaster $lockup_cell]
set stitched 0

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band [lrange $flops $first $last]

  # Serpentine order
  set order {}
  set size [llength $band]
  for {set stripe 0} {$stripe < 3} {incr stripe} {
    set part [lrange $band [expr {$stripe * $size / 3}] [expr {($stripe + 1) * $size / 3 - 1}]]
    if {$stripe == 1} {
      set part [lsort -integer -decreasing -index 0 $part]
    } else {
      set part [lsort -integer -index 0 $part]
    }
    lappend order {*}$part
  }

  # Chain
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    [$block findBTerm scan_in\[$chain\]] connect $previous
  }
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_q_[$inst getId]]
      [$inst findITerm QN] connect $previous
    }
    incr stitched
  }

  # Lockup latch before scan_out
  set out_term [$block findBTerm scan_out\[$chain\]]
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[string match TIELO* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
  }
  set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
  [$lockup findITerm CLK] connect $clock_net
  [$lockup findITerm D] connect $previous
  [$lockup findITerm Q] connect $out_net
  lassign [centre_of [lindex $order end 2]] x y
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED

  puts "scan chain $chain: [llength $order] flops"
}

puts "scan stitch: $stitched of $count flops in $scan_chains chains"
if {$stitched != $count} { error "scan stitch: flops left out of the chains" }

global_connect
save_stage 4_scan_stitch 1
