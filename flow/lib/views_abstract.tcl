# Abstract and netlist of the final layout, for the level above

foreach lib $::env(LAYOUT_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(IN_DB)
set views $::env(VIEW_DIR)
write_abstract_lef $views/$::env(DESIGN).lef
write_verilog $views/$::env(DESIGN).v
