# Setup paths into and out of the macros and through the macros' clock gates at the slow corner

set ::clock_tree_built 1
source $::env(FLOW_LIB)/open.tcl
if {$::env(MACRO_PATHS_PARASITICS) eq "global_route"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set macro_cells {}
foreach macro $::env(MACROS) {
    lappend macro_cells {*}[get_cells -filter "ref_name == $macro" *]
}
set macro_inputs {}
set macro_outputs {}
set gate_enables {}
foreach cell $macro_cells {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend macro_inputs $pin
        } else {
            lappend macro_outputs $pin
        }
    }
}
foreach name $::env(MACRO_CLOCK_PINS) {
    foreach pin [get_pins -quiet -of_objects $macro_cells -filter "lib_pin_name == $name"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            foreach enable [get_pins -quiet -of_objects [$driver instance] -filter "lib_pin_name == ENA"] {
                lappend gate_enables $enable
            }
        }
    }
}
if {![llength $macro_inputs] || ![llength $macro_outputs] || ![llength $gate_enables]} {
    error "macro pins or gate enables not found"
}
puts "macro inputs [llength $macro_inputs], outputs [llength $macro_outputs], gate enables [llength $gate_enables]"

set count $::env(MACRO_PATHS_COUNT)
puts "\nInto the macros"
report_checks -corner slow -path_delay max -to $macro_inputs -group_path_count $count -endpoint_path_count 1 \
    -format end -digits 1
puts "\nOut of the macros"
report_checks -corner slow -path_delay max -from $macro_outputs -group_path_count $count -endpoint_path_count 1 \
    -format end -digits 1
puts "\nGate enables"
report_checks -corner slow -path_delay max -to $gate_enables -group_path_count $count -endpoint_path_count 1 \
    -format end -digits 1
puts "\nWorst gate enable"
report_checks -corner slow -path_delay max -to $gate_enables -digits 1
