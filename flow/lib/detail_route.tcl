# Detailed routing on the global route's guides

set ::clock_tree_built 1
source $::env(FLOW_LIB)/open.tcl
set_thread_count $::env(ROUTE_THREADS)

set reports $::env(REPORT_DIR)
detailed_route -output_drc $reports/route_drc.rpt -droute_stop_file $::env(BUILD_DIR)/stop_route -verbose 1
check_antennas -report_file $reports/antenna.txt

source $::env(FLOW_LIB)/save.tcl
