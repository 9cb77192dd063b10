# Parasitics and timing model of the final layout at one corner

foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$::env(DESIGN)_$corner.spef
# The extraction reaches timing only through a SPEF, so read it back before the model and reports.
read_spef $views/$::env(DESIGN)_$corner.spef
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN_TOP) $views/$::env(DESIGN)_$corner.lib

set reports $::env(REPORT_DIR)
report_worst_slack -max -digits 1 > $reports/final_$corner.txt
report_worst_slack -min -digits 1 >> $reports/final_$corner.txt
report_tns -digits 1 >> $reports/final_$corner.txt
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $reports/final_$corner.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $reports/final_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_$corner.txt

# active window loop: paths that start and end inside the window
set window [get_cells -quiet u_checker/u_window/*]
report_checks -path_delay max -from $window -to $window -group_path_count 5 -format end -digits 1 > $reports/final_window_$corner.txt
report_checks -path_delay max -from $window -to $window -digits 1 >> $reports/final_window_$corner.txt
