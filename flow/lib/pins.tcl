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

# A block that keeps the pins of an earlier release gives them in PIN_FILE (scripts/freeze_pins.py):
# each signal port is drawn where the table puts it, and a port missing from the table, a name that
# is not a port, a layer the kit lacks or an unreadable line stops the stage.
if {[info exists ::env(PIN_FILE)] && $::env(PIN_FILE) ne ""} {
    set tech [ord::get_db_tech]
    set drawn {}
    set stream [open $::env(PIN_FILE)]
    set number 0
    while {[gets $stream line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^(\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name layer_name x1 y1 x2 y2]} {
            error "PIN_FILE line $number unparsed: $line"
        }
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
            error "PIN_FILE line $number: $name is not a port"
        }
        if {[dict exists $drawn $name]} {
            error "PIN_FILE line $number: $name is given twice"
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "PIN_FILE line $number: no layer $layer_name"
        }
        foreach old [$port getBPins] {
            odb::dbBPin_destroy $old
        }
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
        $pin setPlacementStatus PLACED
        dict set drawn $name 1
    }
    close $stream
    foreach port [$block getBTerms] {
        if {[[$port getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $drawn [$port getName]]} {
            error "PIN_FILE gives no pin for port [$port getName]"
        }
    }
    puts "pins: [dict size $drawn] ports drawn from $::env(PIN_FILE)"
} else {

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
}

source $::env(FLOW_LIB)/save.tcl
