# bma_tile abstract for the top, written from the tile's routed database
#
# At the default bloat factor of 10 the tile's obstructions merge with its
# edge pins into one M4 strip along each edge, so the router can reach those
# pins only from below, with jogs in the channels and spacing faults at the
# strip. A factor of 2 keeps every pin clear and every hop a straight M4 wire.

read_db $::env(TILE_DATABASE)
write_abstract_lef -bloat_factor 2 $::env(TILE_ABSTRACT)

# Pin shapes
# The writer repeats each pin's own shape as an obstruction. A top wire that
# lands on the pin then ends against that obstruction, which the routing
# check counts against M4's end-of-line keep-out, so the copies are dropped.
set file [open $::env(TILE_ABSTRACT)]
set lines [split [read $file] \n]
close $file
set pin_shapes {}
set layer ""
set section ""
foreach line $lines {
  if {[regexp {^\s*PIN\s} $line]} { set section pin }
  if {[regexp {^\s*OBS\s*$} $line]} { set section obstruction }
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
  if {$section eq "pin" && [regexp {^\s*RECT\s+(.*\S)\s*;} $line -> box]} {
    dict set pin_shapes [list $layer {*}$box] 1
  }
}
set kept {}
set dropped 0
set section ""
foreach line $lines {
  if {[regexp {^\s*PIN\s} $line]} { set section pin }
  if {[regexp {^\s*OBS\s*$} $line]} { set section obstruction }
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {$section eq "obstruction" && [regexp {^\s*RECT\s+(.*\S)\s*;} $line -> box] \
      && [dict exists $pin_shapes [list $layer {*}$box]]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set file [open $::env(TILE_ABSTRACT) w]
puts -nonewline $file [join $kept \n]
close $file
puts "tile abstract: $dropped obstructions that repeat a pin dropped"
