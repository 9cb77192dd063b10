# Clock skew and insertion delay at the port registers and the macros' clock pins, one mode and corner

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
set skew_share $::env(PORT_SKEW_SHARE)
set skew_floor $::env(PORT_SKEW_FLOOR)
set macro_limit $::env(MACRO_OFFSET_LIMIT)
set macro_lead_limit $::env(MACRO_LEAD_LIMIT)
set macro_pin_names $::env(MACRO_CLOCK_PINS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# Latency of a clock pin's rising edge, midway between early and late. The worst arrival at the
# pin would be the falling edge, half a period later.
proc latency {pin clock_name} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "($clock_name ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

# registers at the ends of the port paths
set port_cells {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_cells [get_full_name [[get_property $path endpoint] instance]]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_cells [get_full_name [[get_property $path startpoint] instance]]
}
set port_cells [lsort -unique $port_cells]

set macro_cells {}
foreach macro $::env(CLOCK_MACROS) {
    lappend macro_cells {*}[get_cells -filter "ref_name == $macro" *]
}

set report [open $report_file w]
puts $report [format "%-8s %-6s %-8s %-14s %6s %9s %9s %9s %9s %9s" mode corner clock group pins min_ps mean_ps max_ps skew_ps spread_ps]
set failures {}
set means {}
foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set pins(port_registers) {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[lsearch -exact -sorted $port_cells [get_full_name [$pin instance]]] >= 0} {
            lappend pins(port_registers) $pin
        }
    }
    set pins(macros) {}
    foreach cell $macro_cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] in $macro_pin_names
                    && $clock_name in [lmap found [get_property $pin clocks] {get_name $found}]} {
                lappend pins(macros) $pin
            }
        }
    }
    # Registers may stand this far from their mean, the larger of a share of the period and a floor.
    set spread_limit [expr {max($skew_share * [get_property $clock period], $skew_floor)}]
    foreach group {port_registers macros} {
        set values {}
        foreach pin $pins($group) {
            set value [latency $pin $clock_name]
            if {$value ne ""} {
                lappend values $value
            }
        }
        if {![llength $values]} {
            continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set means $clock_name $group $mean
        set spread [expr {max($high - $mean, $mean - $low)}]
        puts $report [format "%-8s %-6s %-8s %-14s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $mode $corner $clock_name $group \
            [llength $values] $low $mean $high [expr {$high - $low}] $spread]
        if {$high <= 0} {
            lappend failures "$clock_name $group: no insertion delay, so no tree was built"
        } elseif {$group eq "port_registers" && $spread > $spread_limit} {
            lappend failures [format "%s port registers: %.1f ps from their mean, over %.1f ps" $clock_name $spread $spread_limit]
        }
    }
    if {[dict exists $means $clock_name macros] && [dict exists $means $clock_name port_registers]} {
        set offset [expr {[dict get $means $clock_name macros] - [dict get $means $clock_name port_registers]}]
        puts $report [format "%-8s %-6s %-8s macros against port registers %+.1f ps" $mode $corner $clock_name $offset]
        if {$offset > $macro_limit} {
            lappend failures [format "%s macros: %+.1f ps after the port registers, over %.1f ps" $clock_name $offset $macro_limit]
        } elseif {-$offset > $macro_lead_limit} {
            lappend failures [format "%s macros: %+.1f ps ahead of the port registers, over %.1f ps" $clock_name $offset $macro_lead_limit]
        }
    }
}
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report
puts [exec cat $report_file]
if {[llength $failures]} {
    puts "clock check failed in $mode at $corner: [llength $failures] items"
    exit 1
}
