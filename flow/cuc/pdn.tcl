# cuc grid: rails, M5/M6 straps over the whole core, M7/M8 above, pins on M8

define_pdn_grid -name core_grid -voltage_domains CORE -pins M8
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.24 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.288 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The default via array between M6 and M7 breaks the V6 cut spacing.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core_grid -layers {M7 M8}

# macros
# Each macro draws its supply through horizontal M4 pins, and the core's M5 straps may miss a
# register file (8.4 um wide) or cross it once. Each macro gets M5 straps of its own that take the
# current from every pin up to the M6 straps. A register file draws 4 mW on a quarter of an SRAM's
# area, so its straps are twice as dense.
define_pdn_grid -name sram_grid -macro -cells fakeram_256x64 -halo {0 0.5}
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

define_pdn_grid -name register_file_grid -macro -cells fakeregfile_64x64 -halo {0 0.5}
add_pdn_stripe -grid register_file_grid -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.5
add_pdn_connect -grid register_file_grid -layers {M4 M5}
add_pdn_connect -grid register_file_grid -layers {M5 M6}
