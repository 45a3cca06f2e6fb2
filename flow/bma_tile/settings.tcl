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
# The outline is sized at the floorplan from the netlist, with the flops
# counted as scan flops, so that cells and taps fill 58% of the core when
# placement starts. The first estimate was 46 x 110 um. Two rows of eight
# tiles at a 6 um pitch must fit a die near 2:1, so the tile keeps that tall
# and narrow shape.
set target_utilization 0.58
set tile_aspect [expr {110.0 / 46.0}]
set core_margin_x 1.08
set core_margin_y 0.54
set site_width 0.054
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set edge_pin_layer M4
set centre_pin_layer M5
set edge_pin_margin 4.0
set centre_pins {scan_en clk test_mode}
set centre_pin_spacing 0.48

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
set lockup_cell DLLx1_ASAP7_75t_R

# Placement
set place_density 0.70
set place_seed 1
