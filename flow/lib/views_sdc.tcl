# Constraints of one mode as read behind the tree, for the level above

foreach lib $::env(LAYOUT_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
estimate_parasitics -placement
write_sdc $::env(VIEW_DIR)/$::env(DESIGN)_$::env(VIEW_MODE).sdc
