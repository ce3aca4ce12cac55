# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid
# M8 and M9 straps over the whole outline are the block's supply pins, fed from above at the top level.
define_pdn_grid -name block -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# narrow M7 straps under the M9 straps carry the stack down to M6, leaving most M7 tracks to signals
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 4.528
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0 -extend_to_boundary

add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
# the default via arrays break the cut spacing of V6 and V8, hence the cut pitches
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# macros
# The SRAMs bring their supplies as M4 straps; the block grid's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} -orient {R0 MX} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# the platform leaves M8 and M9 without resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
