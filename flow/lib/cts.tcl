# Clock trees, with the macros' clock pins hung on the register tree

source $::env(FLOW_LIB)/open.tcl
source $::env(BLOCK_DIR)/clock.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# The tree builder would give the macros a tree of their own, clocked well apart from the
# registers. So the clock pin of each macro's clock gate, or the macro clock pin itself where the
# macro has no gate, is taken off before the tree and joined to it afterwards.
set macro_taps {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach name $::env(MACRO_CLOCK_PINS) {
        set pin [$inst findITerm $name]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set driver [[$pin getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set tap [[$driver getInst] findITerm CLK]
        } else {
            set tap $pin
        }
        lappend macro_taps [list $tap [$tap getNet] $pin]
        $tap disconnect
    }
}
puts "macro clock taps held off the tree: [llength $macro_taps]"

clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none {*}[expr {$::env(CTS_CLONE_GATES) ? "-clone_clock_gates" : ""}]

source $::env(FLOW_LIB)/clock_tree.tcl

# Each macro's gate, or a buffer where it has none, is placed at the macro clock pin and fed from a
# free-running net of the tree that the clock reaches MACRO_CLOCK_LEAD ahead of the registers' mean
# at the fast corner, less the delay of that gate or buffer. The macros' inputs want 50 ps of hold,
# while their outputs have several hundred ps of setup to spare, so a macro clocked early needs no
# hold buffers. A net further off costs a picosecond for each MACRO_TAP_UM_PER_PS of distance, and
# a net later than the aim three times its lateness.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {inst pin} {
    get_property [get_pins -of_objects [get_cells [string map {\\ ""} [$inst getName]]] -filter "name == $pin"] \
        arrival_min_rise
}

# Free-running nets of a tree with their arrival and driver location
proc free_nets {net} {
    set nets {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
            set inst [$pin getInst]
            lassign [$inst getLocation] x y
            lappend nets [list [[$inst findITerm Y] getNet] [pin_arrival $inst Y] $x $y]
            lappend nets {*}[free_nets [[$inst findITerm Y] getNet]]
        }
    }
    return $nets
}

set register_arrivals {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
            dict lappend register_arrivals [[$clock_pin getNet] getName] [pin_arrival $inst CLK]
        }
    }
}
set total 0.0
set count 0
dict for {net arrivals} $register_arrivals {
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
        incr count
    }
}
set register_mean [expr {$total / $count}]
puts [format "registers' mean clock arrival at the fast corner: %.1f ps" $register_mean]

set macro_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set dbu [$block getDbUnitsPerMicron]
set tree_cache {}
set joined 0
foreach entry $macro_taps {
    lassign $entry tap root macro_pin
    set gated [expr {$tap ne $macro_pin}]
    set target [expr {$register_mean - $::env(MACRO_CLOCK_LEAD)
        - ($gated ? $::env(MACRO_GATE_DELAY) : $::env(MACRO_BUFFER_DELAY))}]
    set box [$macro_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $tree_cache [$root getName]]} {
        dict set tree_cache [$root getName] [free_nets $root]
    }
    set best ""
    foreach item [dict get $tree_cache [$root getName]] {
        lassign $item net arrival driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        set late [expr {$arrival - $target}]
        set score [expr {($late > 0 ? 3 * $late : -$late) + $distance / $::env(MACRO_TAP_UM_PER_PS)}]
        if {$best eq "" || $score < $best_score} {
            set best $net
            set best_score $score
        }
    }
    if {$best eq ""} {
        error "no free-running net in the tree of [$root getName]"
    }
    if {$gated} {
        set cell [$tap getInst]
        $tap connect $best
    } else {
        set name "macro_clock_buffer_$joined"
        set cell [odb::dbInst_create $block $macro_buffer $name]
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        [$cell findITerm A] connect $best
        [$cell findITerm Y] connect $net
        $macro_pin connect $net
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr joined
}
puts "macro clock taps joined to the register tree: $joined"
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement

# Trunks two or more levels above the registers get double width and spacing. The lower nets keep
# the default rule: with it on every trunk, the horizontal layers overflowed in the channels.
create_ndr -name CLOCK_DOUBLE -width *2 -spacing *2
set trunks 0
foreach port $::env(CLOCK_PORTS) {
    foreach item [tree_nets [[$block findBTerm $port] getNet] 0] {
        lassign $item net kind height
        if {$kind eq "trunk" && $height >= 2} {
            assign_ndr -ndr CLOCK_DOUBLE -net [$net getName]
            incr trunks
        }
    }
}
puts "clock trunks with the double rule: $trunks"

estimate_parasitics -placement
foreach entry $macro_taps {
    lassign $entry tap root macro_pin
    set inst [$macro_pin getInst]
    set name [[$macro_pin getMTerm] getName]
    puts [format "macro clock %s/%s: %.1f ps at the fast corner, registers' mean %.1f ps" \
        [string map {\\ ""} [$inst getName]] $name [pin_arrival $inst $name] $register_mean]
}
set reports $::env(REPORT_DIR)
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 >> $reports/cts_skew.txt
report_worst_slack -max -digits 1 > $reports/cts_timing.txt
report_worst_slack -min -digits 1 >> $reports/cts_timing.txt

source $::env(FLOW_LIB)/save.tcl
