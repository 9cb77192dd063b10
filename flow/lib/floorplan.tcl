# Floorplan: die, rows, tracks, macros and keep-out

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LAYOUT_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)

set margin $::env(CORE_MARGIN)
set core_right [expr {$margin + $::env(CORE_WIDTH)}]
set core_top [expr {$margin + $::env(CORE_HEIGHT)}]
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $margin $margin $core_right $core_top]
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(BLOCK_DIR)/floorplan.tcl

report_design_area
source $::env(FLOW_LIB)/save.tcl
