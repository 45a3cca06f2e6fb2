# bma_tile scan swap: every DFFHQN becomes the SDFH of its drive and Vt
#
# The floorplan tools have no scan commands, so the swap is an odb edit. The
# SDFH has two more pins than the DFFHQN, which rules out swapMaster: each
# flop is rebuilt under its own name on the same nets, and its SE pin joins
# scan_en. SI stays open until the chains are stitched after placement.
# The ECO spare flops (instances under u_spares.) stay plain and join no
# chain, since their clock and data are tied low until an ECO uses them.

source [file join [file dirname [info script]] .. common.tcl]

load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set spares 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match u_spares.* [$inst getName]]} {
    if {[string match DFF* $master_name]} { incr spares }
    continue
  }
  set twin ""
  foreach {flop scan} $scan_flops {
    if {[string match ${flop}_* $master_name]} { set twin [string map [list $flop $scan] $master_name] }
  }
  if {$twin eq ""} continue

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![string match u_spares.* [$inst getName]]} { incr left }
}
puts "scan swap: $swapped flops swapped, $left plain flops left, $spares spare flops kept plain"
if {$left} { error "scan swap: $left flops have no scan twin" }

save_stage 2_scan_swap
