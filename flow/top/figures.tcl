# bma figures of the back-end stages: clock arrivals, clock slew, cells
#
# Arrivals are read as sign-off reads them, midway between the early and the
# late arrival at each clock pin, with derates. A tile's registers are
# reached at its clk pin's arrival plus the clock tree latency that its
# Liberty model gives for the slew at that pin.

source $flow_dir/figures.tcl

proc rise_arrival {pin scene {clock clk}} {
  with_output_to_variable ::report_text [list report_arrival -scene $scene -digits 3 $pin]
  set text $::report_text
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  list $early $late
}

proc middle {pair} {
  expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc rise_slew {pin scene} {
  with_output_to_variable ::report_text [list report_slews -scenes $scene -digits 3 $pin]
  set text $::report_text
  regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> low high
  return $high
}

# Latest register of the tile behind its clk pin (max_clock_tree_path, rising)
set tile_latency_tables {}
proc tile_tree_latency {scene slew} {
  if {![dict exists $::tile_latency_tables $scene]} {
    set file [open $::tile_views/bma_tile_$scene.lib]
    set text [read $file]
    close $file
    set clock_pin [string range $text [string first {pin("clk")} $text] end]
    set arc [string range $clock_pin [string first {max_clock_tree_path} $clock_pin] end]
    regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $arc -> template values
    set pattern {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}
    regexp [string map [list TEMPLATE $template] $pattern] $text -> index
    dict set ::tile_latency_tables $scene [list [split $index ,] [split $values ,]]
  }
  lassign [dict get $::tile_latency_tables $scene] index values
  set last [expr {[llength $index] - 1}]
  for {set i 1} {$i < $last && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Clock pins of the top's own flip-flops on clk, of the SRAMs and of the tiles
proc clock_sinks {} {
  set sinks {flops {} srams {} tiles {}}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "bma_tile"} {
      dict lappend sinks tiles [$inst getName]/clk
    } elseif {$master eq "fakeram_256x64"} {
      dict lappend sinks srams [$inst getName]/clk
    } elseif {[string match SDFH* $master]} {
      dict lappend sinks flops [$inst getName]/CLK
    }
  }
  return $sinks
}

# Where the tiles' registers are reached in a scene: the aim of the top's tree
proc tile_register_arrival {scene} {
  set pins {}
  set slews {}
  foreach pin [dict get [clock_sinks] tiles] {
    set arrival [rise_arrival $pin $scene]
    lappend pins [middle $arrival]
    lappend slews [rise_slew $pin $scene]
  }
  set slew [mean $slews]
  dict create pin_mean [mean $pins] pin_spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] \
    pin_slew [tcl::mathfunc::max {*}$slews] latency [tile_tree_latency $scene $slew] \
    aim [expr {[mean $pins] + [tile_tree_latency $scene $slew]}]
}

# Mean middle arrival over pins of clk, and the latest late arrival
proc arrival_spread {pins scene} {
  set times {}
  set latest 0.0
  foreach pin $pins {
    set arrival [rise_arrival $pin $scene]
    if {$arrival eq ""} continue
    lappend times [middle $arrival]
    set latest [expr {max($latest, [lindex $arrival 1])}]
  }
  dict create count [llength $times] mean [mean $times] earliest [tcl::mathfunc::min {*}$times] \
    latest [tcl::mathfunc::max {*}$times] insertion $latest
}

# One line of clock figures for each scene, written to the report and
# returned as a dict of dicts {scene {figure value}}.
proc report_clock_figures {report scenes} {
  set sinks [clock_sinks]
  set figures {}
  set out [open $::build_dir/reports/$report w]
  foreach scene $scenes {
    set tiles [tile_register_arrival $scene]
    set flops [arrival_spread [dict get $sinks flops] $scene]
    set srams [arrival_spread [dict get $sinks srams] $scene]
    set aim [dict get $tiles aim]
    set row [dict create flops [dict get $flops count] mean [dict get $flops mean] \
      earliest [dict get $flops earliest] latest [dict get $flops latest] \
      skew [expr {[dict get $flops latest] - [dict get $flops earliest]}] insertion [dict get $flops insertion] \
      tile_pin [dict get $tiles pin_mean] tile_pin_spread [dict get $tiles pin_spread] tile_pin_slew [dict get $tiles pin_slew] \
      tile_latency [dict get $tiles latency] aim $aim offset [expr {[dict get $flops mean] - $aim}] \
      sram_earliest [expr {[dict get $srams earliest] - $aim}] sram_latest [expr {[dict get $srams latest] - $aim}]]
    dict set figures $scene $row
    set line [figures_line $scene $row]
    puts $out $line
    puts $line
  }
  close $out
  return $figures
}

# Cell figures, without a utilization since the core holds the tiles and SRAMs
proc report_cell_figures {report} {
  lassign [cell_counts] instances cells area slvt
  set line [format "instances %d cells %d cell_area_um2 %.1f slvt_pct %.2f" $instances $cells $area [expr {100.0 * $slvt / $cells}]]
  set out [open $::build_dir/reports/$report w]
  puts $out $line
  close $out
  puts $line
}

# Largest slew at a register or macro clock pin, in ps, over the scenes given
proc report_clock_slew {report scenes} {
  set worst 0.0
  set where ""
  set pins [concat [all_registers -clock_pins] [lmap pin [dict get [clock_sinks] srams] { get_pins $pin }]]
  foreach scene $scenes {
    foreach pin $pins {
      with_output_to_variable ::report_text [list report_slews -scenes $scene -digits 3 $pin]
      set text $::report_text
      foreach {range high} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {
        if {$high > $worst} {
          set worst $high
          set where "[get_full_name $pin] ($scene)"
        }
      }
    }
  }
  set line [format "clock_slew_ps %.1f at %s" $worst $where]
  set out [open $::build_dir/reports/$report w]
  puts $out $line
  close $out
  puts $line
}
