# Open the previous stage's database at both corners, with the functional constraints

define_corners slow fast
foreach lib $::env(LAYOUT_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(IN_DB)
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)

# Stages behind the tree set ::clock_tree_built first, so that the port delays count from the
# tree's mean arrival.
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
