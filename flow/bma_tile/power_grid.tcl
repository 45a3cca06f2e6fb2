# bma_tile power grid: M1 and M2 rails, M5 straps that are the tile's pins

source [file join [file dirname [info script]] .. common.tcl]

load_stage 2_scan_swap

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The straps stop at M5, so the cut pitches that the kit needs between M6
# and M9 belong to the top's grid, which joins these straps from above. The
# pitch of the straps leaves a gap centred on the tile, where the clk,
# scan_en and test_mode pins stand on M5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_w [expr {double([$core xMax] - [$core xMin]) / $dbu}]
set pair [expr {2 * $strap_width + $strap_spacing}]
set offset [expr {fmod($core_w / 2 - $strap_pitch / 2 - $pair / 2 + 10 * $strap_pitch, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
pdngen

save_stage 3_power_grid
