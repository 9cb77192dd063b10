# Global routing, with timing repair on the routed estimate

set ::clock_tree_built 1
source $::env(FLOW_LIB)/open.tcl
# The kit's hold buffers fall under the platform's bar on *xp* cells. Hold repair takes them, since
# one gives the delay of several plain buffers in less room.
unset_dont_use $::env(HOLD_BUFFERS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
source $::env(BLOCK_DIR)/route.tcl

# The router ends a route that still overflows without an error, so its final report is read.
set reports $::env(REPORT_DIR)
proc route_whole_design {report limit} {
    tee -variable route_log [list global_route -congestion_iterations 300 -congestion_report_file $report -verbose]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / +\d+ / +(\d+)} $route_log -> overflow]} {
        error "no congestion report in the global route's log"
    }
    puts "global route overflow: $overflow tracks"
    if {$limit ne "" && $overflow > $limit} {
        error "global route overflows by $overflow tracks, see $report"
    }
}
# The first route only gives repair its wire estimates, and the route after repair is the one
# that must be clean, so a few tracks over are let through here.
route_whole_design $reports/congestion.rpt ""

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/global_route.txt
report_worst_slack -min -digits 1 >> $reports/global_route.txt
report_tns -digits 1 >> $reports/global_route.txt

# Repairs move cells, so their nets are routed again at the end of the edit.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
# Hold buffers on long wires can break the slew and load limits.
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental

# The incremental route leaves a few tracks over where repair added cells, so the whole design is
# routed again with the router's full congestion passes.
route_whole_design $reports/congestion_repaired.rpt $::env(GLOBAL_ROUTE_MAX_OVERFLOW)

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $reports/global_route.txt
report_worst_slack -min -digits 1 >> $reports/global_route.txt
report_tns -digits 1 >> $reports/global_route.txt
check_antennas -report_file $reports/antenna_global.txt

source $::env(FLOW_LIB)/save.tcl
