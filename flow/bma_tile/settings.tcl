# bma_tile: flow settings by stage

# Libraries
set vt_flavours {R L}
set extra_lefs {}
set extra_libs {}
set sdc_file constraints/bma_tile.sdc

# Cells that no step may add: scan flops come only by the swap, DFFHQx4 has
# no scan twin, and the platform keeps the fractional-drive cells out for
# routability.
set dont_use_cells {SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Floorplan
# The outline was sized at the RTL freeze from the netlist, with the flops
# counted as scan flops, so that cells and taps filled 58% of the core when
# placement started; two rows of eight tiles at a 6 um pitch must fit a die
# near 2:1, so the tile is tall and narrow. The core of 46.71 x 111.51 um
# that this gave (runs/rtl-freeze.rst) is fixed since, because the block's
# floorplan, its pins and the tiles' abutting hops are built on it, and the
# floorplan reports the utilization that a netlist reaches in it.
set target_utilization 0.58
set tile_core {46.71 111.51}
set core_margin_x 1.08
set core_margin_y 0.54
set site_width 0.054
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# ECO reserve
# Eleven grid rows of 10.1 um, with two clusters on the first and last,
# give 17 clusters, 1.3% of the cell area, and put every cell within 20 um
# of one, corners included (doc/floorplan.rst).
set spare_grid_rows 11

# Pins
set edge_pin_layer M4
set centre_pin_layer M5
set edge_pin_margin 4.0
set centre_pins {scan_en clk test_mode}
set centre_pin_spacing 0.48
set centre_pin_width 0.024
set centre_pin_length 0.48

# Pin keep-outs
# The top reads the tile as an abstract that covers M1 to M5 but for a notch
# around each signal pin: from the die edge 0.3 um in and 0.15 um to each side
# for the M4 edge pins, 0.15 um all round for the M5 centre pins. Routing
# blockages fill each notch but the pin and a ring around it, so that the
# tile reaches each pin by a via inside it and no tile wire on the pin's
# layer comes within the notch, where a top wire that ends on the pin would
# meet it. The router keeps the wide spacing, 0.072 um, from a blockage, so
# the ring is that wide: a ring of the minimum spacing left every pin 720
# spacing faults. No wire fits in the ring, which would need 0.12 um. On M4
# and M5 the notch leaves a top wire on the pin 0.126 um to each side and
# 0.2 um past its inner end, beyond the wide spacing and the end-of-line
# keep-out.
set pin_notch_depth 0.3
set pin_notch_side 0.15
set pin_notch_ring 0.072
set owned_layers {M1 M2 M3 M4 M5}

# Routing layers
set signal_layers M2-M5
set clock_layers M4-M5

# Power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4

# Scan
set scan_chains 8
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# The scan hop leaves the lockup latch 100 ps from the falling edge for its
# clock-to-output and port buffer; DLLx1 in RVT takes 75 of them alone, so the
# latch is the LVT one of twice the drive.
set lockup_cell DLLx2_ASAP7_75t_L

# Placement
set place_density 0.70
set place_seed 1

# Clock tree
# The tree is built of LVT buffers, which keep the insertion delay inside the
# tile's share of the block's budget, and its wires are estimated on M5, on
# which they route. The skew limit holds the port registers near the mean.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 20

# The tree builder sizes its leaves for a slew aim and does not know that the
# clock gates stop 94% of the registers in most cycles. Aimed at 61.6 ps,
# which it takes from the 80 ps clock-path limit, it balanced the tree by
# delaying the gates, most of them behind a buffer of their own in the
# free-running part, and the 125 buffers there drew 0.83 of the tile's 0.99 mW
# of clock power. At 37.5 ps, its own aim where no limit is set, it reaches
# the gates earlier and takes up the balance behind them, and the
# free-running part keeps 54 buffers (run record "Tile clock power").
#
# At 833 ps the netlist and placement changed, and at 37.5 ps the builder put
# 93 buffers in the free-running part (54 before): the tile's clock power
# read 0.888 mW at sign-off, and the block's total would have passed 80 mW.
# Aims of 30, 34 and 41 ps were tried on that placement with the tree step's
# power estimate (0.926, 0.890 and 0.949 mW against 0.979 at 37.5); at 34 ps
# the free-running part keeps 57 buffers.
set clock_leaf_slew 34

# Repair
# Both margins leave room for routing and for flat timing at the top, where
# hold inside a block read 4 to 6 ps worse than alone.
set setup_margin 15
set hold_margin 15
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_barred {}

# ECO after routing
# Sign-off must leave hold at FF 5 ps in hand after the 4 to 6 ps that flat
# timing takes inside a tile, and setup at SS 10 ps.
set eco_start 8_route
set eco_end 9_eco
set eco_setup_margin 12
set eco_hold_margin 12
# Hold cells keep the setup margin.
set eco_hold_setup_margin 12
set eco_hold_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}

# Fill
# The filler placer keeps each threshold's implant to fillers of its own.
set filler_cells [concat {*}[lmap flavour $vt_flavours { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
