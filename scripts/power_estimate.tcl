# Workload power of a layout on placement parasitics, with the activity of a sign-off power run

foreach lib $::env(TYPICAL_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The activity file calls the sign-off's own setters, given here in terms of set_power_activity.
# Its rates are toggles per second and the libraries count in ps.
namespace eval ::so {}
proc sta::set_power_pin_activity {pin rate duty} {
    set_power_activity -pins $pin -density [expr {$rate * 1e-12}] -duty $duty
}
proc sta::set_power_input_port_activity {port rate duty} {
    set_power_activity -input_ports $port -density [expr {$rate * 1e-12}] -duty $duty
}
source $::env(ACTIVITY)

report_power -digits 4
