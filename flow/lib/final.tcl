# Filler cells in every gap of the rows, and the final database

set ::clock_tree_built 1
source $::env(FLOW_LIB)/open.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set reports $::env(REPORT_DIR)
report_design_area > $reports/final_area.txt
report_cell_usage >> $reports/final_area.txt

source $::env(FLOW_LIB)/save.tcl
