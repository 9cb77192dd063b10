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

set_io_pin_constraint -pin_names [ports_named $::env(WEST_PINS)] -region left:$side_low-$side_high
set_io_pin_constraint -pin_names [ports_named $::env(EAST_PINS)] -region right:$side_low-$side_high
set_io_pin_constraint -pin_names [ports_named $::env(SOUTH_PINS)] -region bottom:*

place_pins -hor_layers $::env(HOR_PIN_LAYERS) -ver_layers $::env(VER_PIN_LAYERS)

source $::env(FLOW_LIB)/save.tcl
