# Design rule and setup repair on the stitched placement

source $::env(FLOW_LIB)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# Every port meets one buffer, which sets the load that the outside sees. Inputs held by case
# analysis are left out by buffer_ports, so they get theirs by name.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
foreach name $::env(CASE_INPUTS) {
    set port [sta::sta_to_db_port [get_ports $name]]
    set pin [lindex [$port getBPins] 0]
    set box [$pin getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [[$port getNet] getName] -location $location \
        -buffer_name port_buffer_$name -net_name ${name}_buffered
}
# Rebuffering in later repairs moved loads back onto a port's net, ahead of its buffer.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    [[sta::sta_to_db_port $port] getNet] setDoNotTouch 1
}

estimate_parasitics -placement
repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
source $::env(FLOW_LIB)/save.tcl
