# Power grid: followpins on M1 and M2, straps on M5 to M7, a mesh on M8 and M9

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Every layer here is about 0.4 ohm a square, so the mesh's resistance comes
# from how much of each layer it covers. Run v4's grid (M7 and M8 at 20 um,
# M9 at 40 um, 1.6 um wide) dropped 4.5% around the working SRAMs, most of it
# in spreading the current from each bump across M8 and M9. M8 and M9 carry
# nothing else, so each net now has a strap at the widest allowed (1.8 um
# against a 2 um limit) every 8 um on both. The bump sites, one for each
# rail every 40 um, lie on these straps. M7 gets a strap every 5.4 um over
# M5, since signals use little of it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 2.2 -pitch 8 -offset 1
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 2.2 -pitch 8 -offset 1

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
