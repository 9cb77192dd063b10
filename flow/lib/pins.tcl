# Pins by side: west and east on the horizontal layers, south on the vertical ones

source $::env(FLOW_LIB)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Side pins stay between the north and south macro rows, where the router can reach them.
set macro_height 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_height [expr {max($macro_height, [[$inst getMaster] getHeight] / double($dbu))}]
    }
}
set side_low [expr {$::env(CORE_MARGIN) + $macro_height + $::env(PIN_CHANNEL)}]
set side_high [expr {$die_height - $::env(CORE_MARGIN) - $macro_height - $::env(PIN_CHANNEL)}]

proc ports_named {patterns} {
    set names {}
    foreach port [[ord::get_db_block] getBTerms] {
        set name [$port getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

proc constrain_sides {grouped} {
    global side_low side_high
    foreach {patterns region} [list $::env(WEST_PINS) left:$side_low-$side_high \
                                    $::env(EAST_PINS) right:$side_low-$side_high \
                                    $::env(SOUTH_PINS) bottom:*] {
        set names [lmap name [ports_named $patterns] {expr {$name in $grouped ? [continue] : $name}}]
        if {[llength $names]} {
            set_io_pin_constraint -pin_names $names -region $region
        }
    }
}

constrain_sides {}
place_pins -hor_layers $::env(HOR_PIN_LAYERS) -ver_layers $::env(VER_PIN_LAYERS)

# An unread port has nothing to pull it, so the first pass can put it anywhere on its side. Each
# interface is then held to the span that its read ports took, a little wider, and placed again.
set spans {}
foreach pattern $::env(PIN_GROUPS) {
    set low ""
    foreach name [ports_named $pattern] {
        set port [$block findBTerm $name]
        if {![llength [[$port getNet] getITerms]]} {
            continue
        }
        set box [$port getBBox]
        if {[$box xMin] <= [$die xMin]} {
            set side left
        } elseif {[$box xMax] >= [$die xMax]} {
            set side right
        } else {
            set side bottom
        }
        set position [expr {($side eq "bottom" ? [$box xCenter] : [$box yCenter]) / double($dbu)}]
        if {$low eq ""} {
            set low $position
            set high $position
        }
        set low [expr {min($low, $position)}]
        set high [expr {max($high, $position)}]
    }
    if {$low eq ""} {
        error "no read port matches $pattern"
    }
    lappend spans $pattern $side [expr {$low - 2}] [expr {$high + 2}]
}
clear_io_pin_constraints
set grouped {}
foreach {pattern side low high} $spans {
    set names [lmap name [ports_named $pattern] {
        expr {[llength [[[$block findBTerm $name] getNet] getITerms]] ? [continue] : $name}
    }]
    if {[llength $names]} {
        set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $side $low $high]
        lappend grouped {*}$names
    }
    puts "pin group $pattern: [llength $names] unread ports held to $side [format %.1f-%.1f $low $high] um"
}
constrain_sides $grouped
place_pins -hor_layers $::env(HOR_PIN_LAYERS) -ver_layers $::env(VER_PIN_LAYERS)

source $::env(FLOW_LIB)/save.tcl
