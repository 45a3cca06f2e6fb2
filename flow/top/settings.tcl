# bma: flow settings by stage (um unless noted)

# Libraries
# The tile comes as the timing models written from its routed database, one
# for each corner, and as the tile's one LEF abstract.
set vt_flavours {R L}
set tile_views [flow_env TILE_VIEWS $project_dir/build/bma_tile]
set tile_view [dict get {SS slow TT typical FF fast} $corner]
set tile_lef [flow_env TILE_LEF $tile_views/bma_tile.lef]
set extra_lefs [list $platform_dir/lef/fakeram_256x64.lef $tile_lef]
set extra_libs [list $platform_dir/lib/NLDM/fakeram_256x64.lib $tile_views/bma_tile_$tile_view.lib]
set sdc_file constraints/bma.sdc
set dont_use_cells {SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Floorplan
set core_margin 0.54
set channel 6.0
set channel_limit 8.0
set margin 5.0
set east_margin 10.0
set sram_channel 10.0
set sram_gap 0.096
set sram_side 1.0
set macro_halo 0.5
set row_min_width 2.0
set site_width 0.054
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set logic_utilization 0.53
set utilization_tolerance 0.01

# ECO reserve
# Twenty-three grid rows over the top region, with two clusters on the first
# and last, and a cluster every 32 um along each margin (doc/floorplan.rst).
# The version cells stand beside the register file, which the placer puts
# at the north end of the region (release 1.1).
set spare_grid_rows 23
set spare_margin_pitch 32.0
set version_place {23.3 233.0}

# Pins
# The pin plan of the integration notes. Each edge lists its interfaces in
# order along the edge, and each interface its ports, a bus from bit 0. On
# the west edge the order runs from south to north, on the north edge from
# west to east. clk stands over the SRAM channel, where the clock root is.
set west_interfaces {
  {s_axis_tdata s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready}
  {m_axis_tdata m_axis_tlast m_axis_tvalid m_axis_tready}
}
set north_interfaces {
  {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}
  {clk rst_n}
  {test_mode scan_en scan_in scan_out}
}
set north_pin_share 0.333
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_avoidance 2.0
set pin_group_gap 1.0

# Pin keep-outs
# A notch around each signal pin, on its layer, holds no metal of the block
# but the pin: the pin grown by the layer's wide-metal spacing, 0.072 um, on
# its three inner sides. A wire of the chip on the pin then meets the
# abstract's obstruction at exactly that spacing. Routing blockages frame
# each notch, 0.072 um wide, so that the block's router keeps its own wires
# out: a blockage wider than 0.024 um counts as wide metal, and no wire fits
# between it and the pin. Pins five tracks apart (0.24 um) leave exactly one
# frame between neighbouring notches, where four tracks left a strip of
# 0.024 um that counted as a thin wire. A pin is three tracks deep (0.144
# um), enough for the largest via landing on M4 or M5 (0.054 um of M5 under
# a VIA56) at any track of the crossing layer, and above the layer's
# minimum area.
set pin_width 0.024
set pin_depth 0.144
set pin_pitch_tracks 5
set pin_notch_ring 0.072
set pin_notch_frame 0.072

# Abstract
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}
set strap_layer M8

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set power_layers {M8 M9}
set tile_power_layer M5

# Scan
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Power grid
set rail_width 0.018

# Clock trunk
set trunk_buffer BUFx12f_ASAP7_75t_L
# The root drives both 118 um legs and the register branch. As a BUFx12f it
# left 82 ps of slew at SS at the far end of the north leg, over the 80 ps
# limit of the constraints.
set trunk_root_buffer BUFx24_ASAP7_75t_L
set trunk_repeat 130.0

# Placement
set place_density 0.62
set place_seed 1

# Static IR
set supply_volts {SS 0.63 TT 0.70 FF 0.77}
set sram_power 0.004
set tile_density_share 0.25
set source_pitch 50.0

# Clock tree
# The register tree is built of LVT buffers with its wires estimated on M5,
# like the tile's. A delay line ahead of it brings the top's own flip-flops
# to the tiles' register arrival at SS, and each clock gate is tapped from
# the point of the tree or line that brings its flip-flops there too.
#
# The line must also hold that balance at the other corners. The tiles'
# registers are reached through the trunk, whose delay falls to 0.67 of
# SS's at FF because part of it is wire, and the tile's tree (0.61): 0.64 in
# all. A line of 9 BUFx4 (LVT) fell to 0.56, and the top's flip-flops came
# 29 ps ahead of the tiles' at FF and 16 ps at TT. Chained at the line's
# light loads, the LVT clock inverter CKINVDCx20 falls to 0.68 (BUFx24 0.61,
# BUFx4 0.57, by the Liberty tables).
#
# The stream ports' budgets count from a reference register's clock, with no
# common path credited, so the whole insertion delay of that register and of
# each stream register counts early at one end and late at the other. Each
# CKINVDCx20 of the line is loaded by the next one's input, whose capacitance
# the Liberty gives as a range of 7.5 to 11.5 fF: timed early at its low end
# and late at its high end, each stage read 8.3 ps early and 11.6 ps late at
# SS, and the line's 24 stages spread the stream registers' clock by about
# 80 ps of the 114 that the stream inputs lost at SS at 833 ps (m_axis_tready
# at +0.6 ps of setup at SS and -21.2 ps of hold at FF). A BUFx24 drives the
# next one's 2.3 fF input from its own output stage, so its delay hardly
# depends on that load: with pairs of BUFx24 the same paths kept +35.6 ps and
# the top's worst hold at FF +12.5 ps, and the top's flip-flops came 19.5 ps
# ahead of the tiles' at FF (design review, 833 ps layouts).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 40
# Stream registers clocked later than this after the mean at FF get a leaf
# buffer of their own (ps).
set port_late 2.0
# Largest slew at a clock gate's input, on the tree step's estimates, that a
# size of its buffer may give (ps, SS)
set tap_slew_limit 60.0
set line_inverter BUFx24_ASAP7_75t_L
set tap_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# Sizes of an SRAM's clock gate, smallest first. The RVT gate of the RTL
# gave the memory's clock pin 146 ps of slew at SS.
set sram_gate_cells {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}

# Repair
# Hold is repaired to a margin of 10 ps at FF, and setup to 60 ps at SS for
# the reason given below; the tile keeps 15 ps of each. The LVT HB
# delay cells, which the platform bars with every fractional drive, are freed
# for hold repair alone, and the RVT buffers are barred from it. Hold is
# padded at FF and costs setup at SS, and an RVT delay cell falls to 0.45 to
# 0.51 of its SS delay at FF where the LVT one falls to 0.48 to 0.56 (Liberty
# tables, 20 to 40 ps slews): the port paths, whose budgets count from the
# block's mean clock, need the most padding, and with RVT cells the stream
# inputs kept only 7.8 ps of setup at sign-off (runs/top-signoff-2.rst).
#
# Setup is repaired to 60 ps at the top. Flat timing counts the stream port
# budgets from the whole block's mean clock, whose reference register lies in
# a tile and shares only the trunk with the top's stream registers, so their
# output paths lose the clock reconvergence credit (about 44 ps) that the
# top's own timing grants against a top register: at a 15 ps margin
# s_axis_tready kept +62.0 ps at the top and +9.4 ps in flat timing.
set setup_margin 60
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_barred {BUF*_ASAP7_75t_R}
# Nets that no clock times (the scan enable and test mode trees) keep only
# the kit's 320 ps. The routing stage repairs them to 280 ps.
set untimed_slew_limit 280.0

# ECO after routing
# The stage reads the parasitics before and after the constraints, as
# sign-off does, so it picks sign-off's reference register for the stream
# ports (runs/correlation-2.rst). Hold is repaired to 12 ps, as in the tile,
# for the 5 ps that sign-off must keep after the 4 to 6 ps of flat timing.
# At 18 ps the repair refused the m_axis_tready paths at 3.4 ps, whose
# setup at SS could not pay for that much delay.
set eco_start 9_route
set eco_end 10_eco
set eco_setup_margin 12
set eco_hold_margin 12
# Hold cells may take setup at SS down to 11 ps: the 10 ps of the
# specification, which sign-off read within 0.1 ps of this stage's timer
# (runs/correlation-2.rst), and 1 ps in hand.
set eco_hold_setup_margin 11
set eco_hold_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}

# Fill
# The filler placer keeps each threshold's implant to fillers of its own.
set filler_cells [concat {*}[lmap flavour $vt_flavours { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
