# bma timing model of one corner
#
# Each corner's model is written in a session of its own, since with several
# corners loaded every view takes the slow corner's clock-to-output. The
# constraints leave out the port drivers, which the model would count into
# every arc that starts at a port.

source [file join [file dirname [info script]] .. common.tcl]
set scene_corners [list $corner]
source $flow_dir/top/corners.tcl

load_stage final
set timing_view 1
set clock_tree_built 1
read_constraints views_${corner}_sdc.txt
read_spef $build_dir/bma.spef

set view [dict get $scene_names $corner]
set lib $build_dir/bma_$view.lib
file delete -force $lib
write_timing_model -library_name bma_$view $lib.part

# The resets' setup arcs, as the constraints bound them
# The constraints bound rst_n and presetn from the pin to the synchronizer's
# first flip-flop by one period with set_max_delay -ignore_clock_latency,
# which the model cannot carry. Its setup arc is the data delay less the
# capture flip-flop's clock latency (its early arrival, arrival_min_rise)
# plus the setup time: at SS with no clock slew, rst_n's arc is 76.23 -
# 408.76 = -332.53 ps. So that latency is added to every value of both
# tables, which leaves the pin's path to D plus the setup time. Each row is
# one clock transition (related_pin_transition), and the writer's rows differ
# by the latency's growth with it (30.6 ps for rst_n at SS from 0 to 318 ps),
# so each row gets the latency at its transition; the clock's own slew of 0
# is restored after. The model is edited in its temporary file, which takes
# its name when whole.
proc group_end {text open} {
  # Index of the brace that closes the one at index open
  set depth 0
  for {set i $open} {$i < [string length $text]} {incr i} {
    switch -- [string index $text $i] "\{" { incr depth } "\}" { if {[incr depth -1] == 0} { return $i } }
  }
  error "views: a group of the model at offset $open is not closed"
}
proc find_once {what pattern text} {
  # Indices of the one match of pattern, and of its subexpressions
  set count [regexp -all -- $pattern $text]
  if {$count != 1} { error "views: $count $what in the model, one expected" }
  return [regexp -inline -indices -- $pattern $text]
}
set channel [open $lib.part]
set text [read $channel]
close $channel
find_once "time units of 1ps" {time_unit : "1ps";} $text
set edits {}
foreach port {rst_n presetn} {
  # The capture clock pin of the port's worst max path, and its clock's port
  set worst ""
  foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $end endpoint_clock_pin]
    if {$pin eq "" || ($worst ne "" && [get_property $end slack] >= $worst)} continue
    set worst [get_property $end slack]
    set capture $pin
    set clock_port [get_property [get_property $end endpoint_clock] sources]
  }
  if {$worst eq "" || [llength $clock_port] != 1} { error "views: no path from $port to a flip-flop of a clock with one port" }
  set latency {}

  # The port's pin group, its one setup_rising arc, and the arc's two tables
  lassign [lindex [find_once "pin groups of $port" "pin\\(\"$port\"\\) \\\{" $text] 0] pin_start pin_open
  set pin_text [string range $text $pin_start [group_end $text $pin_open]]
  set arcs {}
  foreach at [regexp -all -inline -indices {timing\(\) \{} $pin_text] {
    set arc [string range $pin_text [lindex $at 0] [group_end $pin_text [lindex $at 1]]]
    if {[string match "*timing_type : setup_rising;*" $arc]} { lappend arcs [lindex $at 0] }
  }
  if {[llength $arcs] != 1} { error "views: [llength $arcs] setup_rising arcs of $port in the model, one expected" }
  set arc_start [expr {$pin_start + [lindex $arcs 0]}]
  set arc [string range $text $arc_start [group_end $text [string first "\{" $text $arc_start]]]
  set related [lindex [find_once "clocks of the setup arc of $port" {related_pin : "([^"]+)";} $arc] 1]
  if {[string range $arc {*}$related] ne [get_full_name $clock_port]} {
    error "views: the setup arc of $port hangs on [string range $arc {*}$related], its flip-flop on [get_full_name $clock_port]"
  }
  foreach table {rise_constraint fall_constraint} {
    lassign [find_once "$table tables of $port" "$table\\((\\w+)\\) \\\{" $arc] at name
    set table_start [lindex $at 0]
    set body [string range $arc $table_start [group_end $arc [lindex $at 1]]]
    set template [string range $arc {*}$name]
    set values [lindex [find_once "values of the $table of $port" {values\(([^()]*)\)} $body] 1]
    set at [find_once "templates $template" "lu_table_template\\($template\\) \\\{" $text]
    set definition [string range $text [lindex $at 0 0] [group_end $text [lindex $at 0 1]]]
    if {![regexp {variable_1 : related_pin_transition;} $definition] || [string match *index_1* $body]
        || ![regexp {index_1\("([^"]*)"\)} $definition -> index]} {
      error "views: the $table of $port is not indexed by the clock's transition in $template"
    }
    set rows [regexp -all -inline {"[^"]*"} [string range $body {*}$values]]
    set index [split $index ,]
    if {[llength $rows] != [llength $index]} {
      error "views: the $table of $port has [llength $rows] rows for [llength $index] clock transitions"
    }
    set out {}
    foreach row $rows slew $index {
      if {![dict exists $latency $slew]} {
        set_input_transition $slew $clock_port
        dict set latency $slew [get_property $capture arrival_min_rise]
      }
      set row [lmap value [split [string trim $row \"] ,] {
        if {![string is double -strict $value]} { error "views: the $table of $port has a value $value" }
        format %.2f [expr {$value + [dict get $latency $slew]}]
      }]
      lappend out "\"[join $row ,]\""
    }
    # The edit: the values of this table, as offsets into the file
    set offset [expr {$arc_start + $table_start}]
    lappend edits [list [expr {$offset + [lindex $values 0]}] [expr {$offset + [lindex $values 1]}] [join $out ",\\\n "]]
  }
  set_input_transition 0 $clock_port
  puts "views: $port setup arc plus the clock latency of [get_full_name $capture],\
    [join [lmap {slew value} $latency { format "%.2f ps at %s" $value $slew }] ", "]"
}
foreach edit [lsort -integer -decreasing -index 0 $edits] {
  set text [string replace $text {*}$edit]
}
set channel [open $lib.part w]
puts -nonewline $channel $text
close $channel
file rename -force $lib.part $lib
