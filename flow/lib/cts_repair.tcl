# Timing and hold repair behind the tree, with the port delays taken from it

set ::clock_tree_built 1
source $::env(FLOW_LIB)/open.tcl
# The kit's hold buffers fall under the platform's bar on *xp* cells. Hold repair takes them, since
# one gives the delay of several plain buffers in less room.
unset_dont_use $::env(HOLD_BUFFERS)
source $::env(BLOCK_DIR)/clock.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Scan enable is left free here, so that shift paths get hold repair too.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]

estimate_parasitics -placement
set reports $::env(REPORT_DIR)
report_worst_slack -max -digits 1 > $reports/cts_repair.txt
report_worst_slack -min -digits 1 >> $reports/cts_repair.txt
report_tns -digits 1 >> $reports/cts_repair.txt
set cells_before [llength [[ord::get_db_block] getInsts]]

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
# Hold buffers on long wires can break the slew and load limits.
repair_design

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement
estimate_parasitics -placement
puts "cells added in repair: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
report_worst_slack -max -digits 1 >> $reports/cts_repair.txt
report_worst_slack -min -digits 1 >> $reports/cts_repair.txt
report_tns -digits 1 >> $reports/cts_repair.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $reports/cts_repair.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_repair.txt

source $::env(FLOW_LIB)/save.tcl
