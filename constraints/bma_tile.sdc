# bma_tile constraints (ps, fF)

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

# Clock clk
if {$sdc_mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period 833.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# Transition limits
# Sign-off holds clock pins to 60 ps at TT. One limit serves every corner
# here, so clock paths get 80 ps, which leaves room for the trees' slower
# edges at SS (74.6 ps at worst in the block, release 1.1). Data pins get
# 250 ps, short of the 320 ps where the kit's delay and setup tables end, so
# that no timing is read at the tables' coarse edge.
set_max_transition -clock_path 80.0 [get_clocks clk]
set_max_transition -data_path 250.0 [get_clocks clk]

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
# Every chain pin faces a pin of the neighbouring tile, or of the top, across
# a 6 um channel: one small buffer drives it and one pin plus the wire loads
# it. scan_en and test_mode come from the top's margin repeaters alike, and
# clk from a buffer at the end of the top's M7 drop. A timing model of the
# tile is written without the drivers, because the model would count them
# into every arc that starts at a port.
set driven_inputs [get_ports {up_rst up_strm_* up_seed_* dn_res_* scan_in[*] scan_en test_mode}]
set loaded_outputs [get_ports {dn_rst dn_strm_* dn_seed_* up_res_* scan_out[*]}]
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
# Every copy of the tile must drive the east turn, where tile 8's dn_ pins
# and tile 9's up_res pins reach the facing tile through about 120 um of the
# east margin and no top-level cell may stand. At 0.17 fF/um that is 20 fF
# of wire, so every chain output is loaded as the turn is.
set_load 2.0 [get_ports {scan_out[*]}]
set_load 24.0 [get_ports {dn_rst dn_strm_* dn_seed_* up_res_*}]

# Chain budgets
# One hop has 833 - 28 = 805 ps after the setup uncertainty. The launching
# tile needs 90 (70 clock-to-output, 20 pin driver), the channel wire 20, the
# capturing tile 230 (160 hold padding at SS, 40 for one gate or mux, 30
# setup), and OCV on the 330 ps of clock that the two tiles do not share 33.
# The remaining 432 ps is split evenly, so the output side gets 90 + 216 = 306
# and the input side 230 + 216 = 446. Each side's port delay is the rest of
# the hop: inputs 805 - 446 = 359, outputs 805 - 306 = 499.
# For hold, each input path must be at least 80 ps at FF, which the minimum
# input delay of -80 forces. Of the 97 ps that a hop needs for hold, the
# launching side then owes 97 - 80 = 17; the hold uncertainty checks 8 of
# them, so the outputs take -9. Hold does not depend on the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set chain_data_inputs [get_ports {up_rst up_strm_* up_seed_* dn_res_*}]
set chain_data_outputs [get_ports {dn_rst dn_strm_* dn_seed_* up_res_*}]
set_input_delay {*}$outside -max 359.0 $chain_data_inputs
set_input_delay {*}$outside -min -80.0 $chain_data_inputs
set_output_delay {*}$outside -max 499.0 $chain_data_outputs
set_output_delay {*}$outside -min -9.0 $chain_data_outputs

# Scan chain segments
# A segment ends on a lockup latch that opens on the falling edge, so a scan
# hop has half a period less 28 ps, 416.5 - 28 = 388 ps in func: 100 for the
# launching latch (60 clock-to-output, 20 pin driver, 20 wire) and 288 for
# the capturing tile. scan_in counts from the falling edge, and scan_out must
# leave us 100 ps after it. Both figures follow the half period; the
# launching latch's 100 ps does not.
set_input_delay {*}$outside -clock_fall -max 100.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -clock_fall -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 288.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -9.0 [get_ports {scan_out[*]}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
