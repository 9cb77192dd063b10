# Power grid

source $::env(FLOW_LIB)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(BLOCK_DIR)/pdn.tcl
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
source $::env(FLOW_LIB)/save.tcl
