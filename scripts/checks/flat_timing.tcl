# Flat timing of one corner and mode over every level's final netlist

set corner $::env(FLOW_CORNER)
set mode $::env(CHECK_MODE)
set top $::env(FLOW_DESIGN)
set out_dir $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
file mkdir $out_dir

# Libraries of the corner, every threshold the netlists may use
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib*] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Netlists, linked for timing alone from the libraries, with no LEF, so that
# the hierarchy is kept and the blocks' pins can be named
foreach path $::env(CHECK_NETLISTS) { read_verilog $path }
link_design -hier $top

# Parasitics: the top's own, then each block instance's
read_spef $::env(CHECK_SPEF)
set blocks {}
if {[info exists ::env(CHECK_BLOCK)] && $::env(CHECK_BLOCK) ne ""} {
  foreach inst [get_cells -filter "ref_name == $::env(CHECK_BLOCK)" *] {
    set name [get_full_name $inst]
    if {![regexp {\[(\d+)\]} $name -> index]} { error "no chain index in the instance name $name" }
    lappend blocks [list $index $name]
  }
  set blocks [lmap entry [lsort -integer -index 0 $blocks] { lindex $entry 1 }]
  foreach name $blocks { read_spef -path $name $::env(CHECK_BLOCK_SPEF) }
}

# Constraints of the mode, on the built tree
set SIGNOFF_MODE $mode
set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set figures [open $out_dir/${corner}_$mode.txt w]
proc figure {name value} {
  puts $::figures "$name $value"
  puts "$name $value"
}

proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

# Whole design
figure setup_slack_ps [ps [sta::worst_slack_cmd max]]
figure hold_slack_ps [ps [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -digits 1 > $out_dir/${corner}_${mode}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/${corner}_${mode}_hold_paths.txt

# Port paths
# Worst slack of each interface's paths against its budget in the mode. In
# shift mode the scan enable blocks the functional inputs, and the scan
# ports carry the timed paths.
set port_groups [dict get {
  func {stream_in {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast m_axis_tready}
    stream_out {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast}
    apb_in {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} apb_out {apb_prdata* apb_pready apb_pslverr}}
  shift {scan_in {scan_in*} scan_out {scan_out*}}
} $mode]
if {[llength [get_ports -quiet s_axis_tvalid]]} {
  dict for {group patterns} $port_groups {
    set ports [get_ports $patterns]
    set from [expr {[string match *_in $group] ? "-from" : "-to"}]
    foreach {side delay} {setup max hold min} {
      set path [lindex [find_timing_paths $from $ports -path_delay $delay -group_path_count 1] 0]
      figure port_${group}_${side}_slack_ps [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
  }
}

# Block boundaries
# A tile's outputs face only its neighbour, or the top for tile 1's results,
# so each hop is timed through the launching side's output pins. A hop with
# no timed path reads "none", which the judge fails. Tiles are numbered 1 to
# 16 along the chain, so tile8_tile9 and tile9_tile8 are the east turn.
proc block_pins {block direction patterns} {
  get_pins -quiet -filter "direction == $direction" [lmap pattern $patterns { string cat $block / $pattern }]
}

proc hop {name pins} {
  foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    set slack none
    if {[llength $ends]} {
      set slack [format %.1f [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]]
    }
    figure hop_${name}_${label}_slack_ps $slack
  }
}

set count [llength $blocks]
if {$count} {
  set first [lindex $blocks 0]
  hop top_tile1 [block_pins $first input {up_*}]
  hop tile1_top [block_pins $first output {up_*}]
}
for {set k 1} {$k < $count} {incr k} {
  set west [lindex $blocks [expr {$k - 1}]]
  set east [lindex $blocks $k]
  hop tile${k}_tile[expr {$k + 1}] [block_pins $west output {dn_* scan_out*}]
  hop tile[expr {$k + 1}]_tile$k [block_pins $east output {up_*}]
}

# Clock arrival at every rising-edge flip-flop, without macros
# The middle of the early and late arrival is what skew is read from, and the
# late arrival is the insertion delay.
set middle {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set times {}
  set insertion 0.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set time [expr {($early + $late) / 2}]
    dict set middle [get_full_name $pin] $time
    lappend times $time
    set insertion [expr {max($insertion, $late)}]
  }
  if {![llength $times]} continue
  figure ${clock_name}_flops [llength $times]
  figure ${clock_name}_insertion_ps [format %.1f $insertion]
  figure ${clock_name}_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  figure ${clock_name}_arrival_min_ps [format %.1f [tcl::mathfunc::min {*}$times]]
  figure ${clock_name}_arrival_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  figure ${clock_name}_arrival_max_ps [format %.1f [tcl::mathfunc::max {*}$times]]
}

# Port registers of each block against the block's mean arrival
proc port_spread {label prefix inputs outputs} {
  set own {}
  dict for {pin time} $::middle {
    if {[string equal -length [string length $prefix] $prefix $pin]} { dict set own $pin $time }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
  set ports {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    dict set ports [get_full_name [$pin instance]]/CLK 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    dict set ports [get_full_name $pin] 1
  }
  set spread 0.0
  set counted 0
  foreach pin [dict keys $ports] {
    if {![dict exists $own $pin]} continue
    set spread [expr {max($spread, abs([dict get $own $pin] - $mean))}]
    incr counted
  }
  figure ${label}port_flops $counted
  figure ${label}port_spread_ps [format %.1f $spread]
}

if {$count} {
  set k 0
  foreach block $blocks {
    incr k
    port_spread tile${k}_ $block/ [block_pins $block input {up_* dn_*}] [block_pins $block output {up_* dn_*}]
  }
} else {
  port_spread "" "" [get_ports -filter "direction == input" {up_* dn_*}] [get_ports -filter "direction == output" {up_* dn_*}]
}

# Clock slew at every pin of the trees: buffers, gates, muxes and clock pins
# The walk stops at a block's pins, so each block pin on a net that the walk
# reached starts a walk of its own.
set sources [get_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]]
set pins [get_fanout -from $sources -trace_arcs all]
set reached {}
foreach pin $pins { dict set reached [get_full_name $pin] 1 }
set block_clocks {}
foreach block $blocks {
  foreach pin [get_pins -filter "direction == input" $block/*] {
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[dict exists $reached [get_full_name $other]]} {
        lappend block_clocks $pin
        break
      }
    }
  }
}
if {[llength $block_clocks]} {
  lappend pins {*}[get_fanout -from $block_clocks -trace_arcs all]
}

set worst 0.0
set where ""
foreach pin $pins {
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
}
figure clock_tree_pins [llength $pins]
figure clock_slew_ps [format %.1f $worst]
puts $figures "clock_slew_pin $where"

close $figures
