# A level's final netlist with parasitics, timed at one corner for what its
# timing model states: each input's setup and hold requirement, each output's
# delay from its clock, and each clock's earliest and latest register arrival

set corner $::env(FLOW_CORNER)
set top $::env(FLOW_DESIGN)
set out_dir $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
file mkdir $out_dir
set start [clock seconds]
proc step {text} { puts "model_arcs: $text, [expr {[clock seconds] - $::start}] s in" }

# Libraries of the corner, every threshold the netlists may use
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib*] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Netlists, linked for timing alone, the hierarchy kept
foreach path $::env(CHECK_NETLISTS) { read_verilog $path }
link_design -hier $top

# Parasitics: the top's own, then each block instance's
read_spef $::env(CHECK_SPEF)
if {[info exists ::env(CHECK_BLOCK)] && $::env(CHECK_BLOCK) ne ""} {
  set blocks [get_cells -filter "ref_name == $::env(CHECK_BLOCK)" *]
  if {![llength $blocks]} { error "no instance of $::env(CHECK_BLOCK) in $top" }
  foreach inst $blocks { read_spef -path [get_full_name $inst] $::env(CHECK_BLOCK_SPEF) }
}

# Constraints as the model was written from them: the timing view's, without
# port drivers, in the functional mode. The tree is propagated only after the
# SDC, so that its port delays name no reference register, since the input
# delays are replaced below.
set SIGNOFF_MODE $::env(CHECK_MODE)
set timing_view 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The figures are written aside and take their name only when complete.
file delete -force $out_dir/$corner.txt
set figures [open $out_dir/$corner.part w]
proc figure {args} { puts $::figures [join $args " "] }
proc ps {seconds} { format %.3f [sta::time_sta_ui $seconds] }

# Clocks, their edges, and the slew at every port, which is 0 where the SDC
# gives a port neither driver nor transition, as for the timing view
set sources {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [$clock waveform] rise fall
  figure clock $name [get_property $clock period] [ps $rise] [ps $fall]
  foreach port [get_property $clock sources] {
    lappend sources [get_full_name $port]
    figure slew [get_full_name $port] {*}[lmap side {max_rise max_fall min_rise min_fall} { get_property $port slew_$side }]
  }
}
set inputs [get_ports -filter "direction == input" *]
set inputs [lmap port $inputs { if {[get_full_name $port] in $sources} continue; set port }]
set outputs [get_ports -filter "direction == output" *]

foreach port $inputs {
  figure slew [get_full_name $port] {*}[lmap side {max_rise max_fall min_rise min_fall} { get_property $port slew_$side }]
}
foreach port $outputs {
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  figure load [get_full_name $port] [format %.4f [expr {$load * 1e15}]]
}

# Setup and hold of each input
# The model's setup is the derated data delay from the port less the capturing
# clock's latency plus the setup time, its hold the reverse, both without clock
# uncertainty; so with the input delay at 0 on the clock's rising edge and no
# uncertainty, they are the period less the worst setup slack to that clock's
# registers, and the worst hold slack negated.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
# The requirement, the capturing register's clock pin and its clock latency,
# or none; the latency tells the judge why a requirement differs, if it does.
proc worst_check {port clock edge side} {
  set worst ""
  foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[get_name [get_property $end endpoint_clock]] ne $clock} continue
    if {[get_property [get_property $end endpoint] is_port]} continue
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set pin [get_property $end endpoint_clock_pin]
    }
  }
  if {$worst eq ""} { return none }
  set requirement [expr {$side eq "max" ? [get_property [get_clocks $clock] period] - $worst : -$worst}]
  set latency [get_property $pin arrival_[expr {$side eq "max" ? "min" : "max"}]_rise]
  list [format %.3f $requirement] [get_full_name $pin] [format %.3f $latency]
}
step inputs
foreach clock [all_clocks] {
  set name [get_name $clock]
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    foreach edge {rise fall} {
      figure setup [get_full_name $port] $name $edge {*}[worst_check $port $name $edge max]
      figure hold [get_full_name $port] $name $edge {*}[worst_check $port $name $edge min]
    }
  }
  unset_input_delay -clock $clock $inputs
}

# Clock to output, and clock tree delays
# The model leaves the OCV derates out of these arcs, as the level above
# derates them as cell delays, so they are timed without. The inputs have no
# delays left, so only register paths reach the outputs.
unset_timing_derate

# The arrival at an output for each clock edge, as report_arrival prints it
proc port_arrivals {port} {
  set found {}
  with_output_to_variable text [list report_arrival -digits 4 $port]
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock mark rise_min rise_max fall_min fall_max]} {
      error "unparsed arrival at [get_full_name $port]: $line"
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    foreach {out_edge side value} [list rise min $rise_min rise max $rise_max fall min $fall_min fall max $fall_max] {
      if {[string is double -strict $value] && abs($value) < 1e20} { dict set found $clock $edge $out_edge $side $value }
    }
  }
  return $found
}
step outputs
set arrivals {}
foreach port $outputs { dict set arrivals [get_full_name $port] [port_arrivals $port] }
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [$clock waveform] rise fall
  set edge_time [dict create rise [sta::time_sta_ui $rise] fall [sta::time_sta_ui $fall]]
  dict for {port found} $arrivals {
    foreach edge {rise fall} {
      foreach out_edge {rise fall} {
        foreach side {max min} {
          set delay none
          if {[dict exists $found $name $edge $out_edge $side]} {
            set delay [format %.3f [expr {[dict get $found $name $edge $out_edge $side] - [dict get $edge_time $edge]}]]
          }
          figure output $port $name $edge $out_edge $side $delay
        }
      }
    }
  }

  step "registers of $name"
  # Earliest and latest arrival at every register clock pin, latches and
  # macros too, of each edge against that edge of the clock
  set pins [all_registers -clock $clock -clock_pins]
  figure registers $name [llength $pins]
  foreach edge {rise fall} {
    set early ""
    set late ""
    foreach pin $pins {
      set min [get_property $pin arrival_min_$edge]
      set max [get_property $pin arrival_max_$edge]
      # A pin that this edge does not reach has an infinite arrival.
      if {abs($min) > 1e20 || abs($max) > 1e20} continue
      set value [expr {$min - [dict get $edge_time $edge]}]
      if {$early eq "" || $value < $early} { set early $value }
      set value [expr {$max - [dict get $edge_time $edge]}]
      if {$late eq "" || $value > $late} { set late $value }
    }
    if {$early eq ""} { set early none; set late none } else { set early [format %.3f $early]; set late [format %.3f $late] }
    figure insertion $name $edge min $early
    figure insertion $name $edge max $late
  }
}

close $figures
file rename -force $out_dir/$corner.part $out_dir/$corner.txt
step "figures in $out_dir/$corner.txt"
