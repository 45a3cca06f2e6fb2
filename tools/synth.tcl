# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl KEY VALUE ..
# Keys: top, netlist, out (folder of reports and stages), sdc, files (list),
# libs (list), blackbox (list), slvt (list of SLVT libraries), threads.

array set arg {blackbox {} slvt {} threads 8}
array set arg $argv
foreach key {top netlist out sdc files libs} {
  if {![info exists arg($key)]} { error "synth.tcl: no $key given" }
}
set out $arg(out)
file mkdir $out

set_thread_count $arg(threads)

# Libraries
# The first library sets the units. LVT and RVT are free; SLVT comes only
# when the caller names it, priced as much leakier, so that the share stays
# well below the 28% that the specification allows.
foreach lib $arg(libs) { read_liberty $lib }
foreach lib $arg(slvt) { read_liberty $lib }

# Scan flops come later by swap, DFFHQx4 has no scan twin, and the platform
# keeps the fractional-drive cells out for routability.
set_dont_use {SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers
# Registers keep their names and polarity so that the netlist pairs with the
# RTL register by register, as the sign-off rtl check and eqcheck need.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set rtl_options {}
foreach box $arg(blackbox) { lappend rtl_options -blackbox $box }
read_rtl -top $arg(top) {*}$rtl_options {*}$arg(files)
link_design

# Clock gates
# The kit's gate stands in bma_clock_gate as u_icg. An always-enabled gate
# would go without dont_touch, and every gate must stay for its test enable.
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} { set_dont_touch $gates }

# Version ties and spare cells
# The spares have open outputs and would go without dont_touch. On the version
# ties dont_touch also keeps their values out of the ID read logic, which
# must see a metal swap of one tie.
set kept [concat [get_cells -hierarchical *.u_cell.g_tie.u_tie] [get_cells -hierarchical u_spares.*]]
if {[llength $kept]} { set_dont_touch $kept }
puts "synth.tcl: [llength $kept] version and spare cells under dont_touch"

read_sdc -read_dir /opt/signoff $arg(sdc)

# The port budgets count from the registers' mean clock arrival, which the
# constraints give as the plain clock before the tree exists. A latency of 0
# keeps synthesis from crediting the depth of a tree to the port paths.
set_clock_latency 0 [all_clocks]

if {[llength $arg(slvt)]} {
  set_layout_estimate -figures {leak_price 0.5}
}

synthesize -stages $out/stages

# Results
write_netlist $arg(netlist)
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
