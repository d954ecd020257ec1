# Power grid: followpins on M1 and M2, straps on M5 to M7, a mesh on M8 and M9

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M9 straps are the block's supply pins. Each net has one every 40 um,
# VDD and VSS 20 um apart, to match the SoC's bumps for each rail every 40 um.
# M7 carries only the sparse straps that join M6 to the mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 9.456 -pitch 20 -offset 5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20 -offset 5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40 -offset 10

# Vias
# Above M5 the default via arrays break the deck's cut spacing (45 nm on V6
# and V7), so every connection from M6 up gets its own cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# The SRAMs bring VDD and VSS as M4 stripes across their width. The core's M5
# straps run over them and take the stripes down through V4.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeregfile_128x64} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}
