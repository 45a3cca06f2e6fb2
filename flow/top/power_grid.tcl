# bma power grid: cell rails, M5 to M9 mesh, tile and SRAM connections

source [file join [file dirname [info script]] .. common.tcl]

load_stage 2_scan_swap

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails and the M5 and M6 straps feed the top's own cells, and M6 crosses
# every tile's M5 supply pins. M7 joins M6 to the M8 and M9 mesh, which
# carries the current over the die and is fed from the chip on M9. M8 and M9
# carry no signals, so their straps take the layers' widest 2 um: with
# 1.6 um the first estimate left the SRAM block at 1.8% of drop against the
# top's 2.2%. The vias between M6 and M7 and between M8 and M9 are spread to
# the cut pitch that the kit's spacing rules need, since pdngen's own arrays
# are too dense.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.288 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
define_pdn_grid -name tiles -macro -cells bma_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers [list $tile_power_layer M6]

# SRAMs
# The memories' supply pins are M4 rails across the whole macro. Denser M5
# straps over them take the block's current, four times the tiles' density,
# down from M6.
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE -halo {0.1 0.1 0.1 0.1}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/power_grid_$net.txt
}

save_stage 3_power_grid 1
