# cuc grid: rails, M5/M6 straps over the whole core, M7/M8 above, pins on M8

define_pdn_grid -name core_grid -voltage_domains CORE -pins M8
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.24 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.288 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The default via array between M6 and M7 breaks the V6 cut spacing.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core_grid -layers {M7 M8}

# The macros' M4 supply pins meet the M5 straps that cross them.
define_pdn_grid -name macro_grid -macro -cells {fakeram_256x64 fakeregfile_64x64} -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {M4 M5}
