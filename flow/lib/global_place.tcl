# Global placement, timing driven

source $::env(FLOW_LIB)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns
source $::env(FLOW_LIB)/save.tcl
