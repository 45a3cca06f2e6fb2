# Set-up shared by every step: platform, corner, libraries, stage hand-over

set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set design [flow_env FLOW_DESIGN bma_tile]
set build_dir [file normalize [flow_env FLOW_BUILD $project_dir/build/$design]]
set corner [flow_env FLOW_CORNER SS]
set_thread_count [flow_env FLOW_THREADS 8]
file mkdir $build_dir

source $flow_dir/$design/settings.tcl

# Physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach view $extra_lefs { read_lef $view }

# Timing views of the corner
set lib_dir $platform_dir/lib/NLDM
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour $vt_flavours {
  set vt [dict get {R RVT L LVT SL SLVT} $flavour]
  dict for {group date} $lib_dates {
    set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
    if {[file exists $lib_dir/$name]} {
      read_liberty $lib_dir/$name
    } else {
      read_liberty $lib_dir/$name.gz
    }
  }
}
foreach view $extra_libs { read_liberty $view }

# Stage hand-over
proc stage_path {stage suffix} { return $::build_dir/$stage.$suffix }

# The flow's last timing runs in OpenROAD's timer, which reads the stage's
# DEF, since the layout tool's database is its own.
proc load_stage {stage} {
  if {[flow_env FLOW_READ_DEF 0]} {
    read_def [stage_path $stage def]
  } else {
    read_db [stage_path $stage odb]
  }
}

proc save_stage {stage {def 0}} {
  write_db [stage_path $stage odb]
  if {$def} { write_def [stage_path $stage def] }
}

proc read_constraints {log} {
  file mkdir $::build_dir/reports
  tee -file $::build_dir/reports/$log -quiet [list read_sdc $::project_dir/$::sdc_file]
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc report_to {file script} {
  set path $::build_dir/reports/$file
  file mkdir [file dirname $path]
  close [open $path w]
  foreach command [split $script \n] {
    if {[string trim $command] eq ""} continue
    uplevel 1 [list tee -file $path -append -quiet $command]
  }
}
