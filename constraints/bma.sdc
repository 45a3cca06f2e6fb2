# bma constraints (ps, fF)

# Mode
# Sign-off sets SIGNOFF_MODE for each of its runs; the flow and synthesis
# read the functional mode unless they set it themselves.
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}

# Clocks clk and pclk
if {$sdc_mode eq "shift"} {
  set clk_period 10000.0
  set pclk_period 10000.0
} else {
  set clk_period 833.0
  set pclk_period 5000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28.0 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk pclk}]

# Transition limits
# Sign-off holds clock pins to 60 ps at TT. One limit serves every corner
# here, so clock paths get 80 ps, which leaves room for the trees' slower
# edges at SS (74.6 ps at worst in the block, release 1.1). Data pins get
# 250 ps, short of the 320 ps where the kit's delay and setup tables end, so
# that no timing is read at the tables' coarse edge.
set_max_transition -clock_path 80.0 [get_clocks {clk pclk}]
set_max_transition -data_path 250.0 [get_clocks {clk pclk}]

# Crossings between clk and pclk
# The clocks are asynchronous. Each crossing is a two-flop synchronizer or a
# word that the request and acknowledge handshake holds stable while it is
# read, so each is bounded by one clk period from register to register,
# clock latencies aside, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
# rst_n and presetn are asynchronous to their clocks and enter through
# reset synchronizers, so each is bounded by one period of its clock and has
# no hold check. Each arrives at its clock's edge, so that the path to the
# synchronizer's first stage is timed at all.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
set_false_path -hold -from [get_ports {rst_n presetn}]

# Test control
# Both pins are static within a mode, so they are held at the mode's value.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Port drive and load
# A timing model of the block is written without the drivers, because the
# model would count them into every arc that starts at a port.
set driven_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast m_axis_tready \
  apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_en test_mode scan_in[*] rst_n presetn}]
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
}
set_load 2.0 [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast apb_prdata* apb_pready apb_pslverr scan_out[*]}]

# Port budgets, counted from the mean register clock
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Streams, tready included
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_input_delay {*}$core_clock -max 424.0 $stream_inputs
set_input_delay {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max 376.0 $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 2500.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 2500.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan chains
# Chains 0 to 7 run on clk and chain 8 on pclk. Shift mode gives the ports a
# fifth of its period outside. In func the ports are idle, but they keep the
# stream budgets, because each chain ends on one of the top's own registers
# beside the pins.
if {$sdc_mode eq "shift"} {
  set scan_in_delay 2000.0
  set scan_out_delay 2000.0
  set apb_scan_delay 2000.0
} else {
  set scan_in_delay 424.0
  set scan_out_delay 376.0
  set apb_scan_delay 2500.0
}
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max $scan_in_delay $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_out_delay $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max $apb_scan_delay [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max $apb_scan_delay [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[8]}]

# Memories
# fakeram_256x64 has a typical view only, so its cell delays carry 10% each
# way on top of the OCV below: 1.10 x 1.05 = 1.155 late and 0.90 x 0.95 =
# 0.855 early. The timer takes a library cell's own derate in place of the
# global one, not multiplied with it, so the products are set here.
set_timing_derate -early 0.855 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.155 -cell_delay [get_lib_cells */fakeram_256x64]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
