# Constraint checks for one mode on a placed database

foreach lib $::env(LAYOUT_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

set mode $::env(CHECK_MODE)
set report [open $::env(REPORT_DIR)/checks_$mode.txt w]
set failures 0

# Every warning while the SDC is read fails, because an object that is not found only warns.
tee -variable sdc_messages -quiet [list read_sdc $::env(CHECK_SDC)]
foreach line [split $sdc_messages \n] {
    if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
        puts $report "FAIL sdc: $line"
        puts "FAIL sdc ($mode): $line"
        incr failures
    }
}

# unconstrained endpoints and other gaps
set gaps_file $::env(REPORT_DIR)/checks_${mode}_setup.txt
check_setup -verbose > $gaps_file
set gaps [open $gaps_file]
foreach line [split [string trim [read $gaps]] \n] {
    if {[regexp {^\S} $line]} {
        puts $report "FAIL check_setup: $line"
        puts "FAIL check_setup ($mode): $line"
        incr failures
    } elseif {$line ne ""} {
        puts $report $line
        puts $line
    }
}
close $gaps

puts $report "$failures failures"
close $report
if {$failures} {
    error "$failures constraint checks failed in mode $mode, see $::env(REPORT_DIR)/checks_$mode.txt"
}
