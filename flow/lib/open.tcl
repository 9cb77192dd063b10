# Open the previous stage's database with the slow corner and the functional constraints

foreach lib $::env(LAYOUT_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(IN_DB)
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
