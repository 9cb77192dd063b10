# Design rule and setup repair on the stitched placement

source $::env(FLOW_LIB)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
source $::env(FLOW_LIB)/save.tcl
