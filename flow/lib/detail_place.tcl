# Detailed placement, with the placement reports

source $::env(FLOW_LIB)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set reports $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $reports/place_summary.txt
report_checks -path_delay min -group_path_count 1 -format end -digits 1 >> $reports/place_summary.txt
report_tns -digits 1 >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt
report_worst_slack -max -digits 1 > $reports/place_timing.txt
report_tns -digits 1 >> $reports/place_timing.txt
report_worst_slack -min -digits 1 >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $reports/place_timing.txt
report_checks -path_delay min -digits 1 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count $::env(REPORT_PATH_COUNT) -format end -digits 1 > $reports/place_paths.txt
report_design_area > $reports/place_area.txt

# active window loop: paths that start and end inside the window
set window [get_cells -quiet u_checker/u_window/*]
report_checks -path_delay max -from $window -to $window -group_path_count 5 -format end -digits 1 > $reports/place_window.txt
report_checks -path_delay max -from $window -to $window -digits 1 >> $reports/place_window.txt
report_cell_usage >> $reports/place_area.txt

# threshold voltage shares
set cells 0
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    dict incr flavours [lindex [split [$master getName] _] end]
}
set area_report [open $reports/place_area.txt a]
dict for {flavour count} $flavours {
    puts $area_report [format "cells %-4s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $area_report
check_setup -verbose > $reports/place_check_setup.txt

source $::env(FLOW_LIB)/save.tcl
