# Clock trees, with the macros' clock pins hung on the register tree

source $::env(FLOW_LIB)/open.tcl
source $::env(BLOCK_DIR)/clock.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# The tree builder would give the macros a tree of their own, clocked well apart from the
# registers. Their clock pins are taken off before the tree and joined to it afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach name $::env(MACRO_CLOCK_PINS) {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            lappend macro_pins [list $pin [$pin getNet]]
            $pin disconnect
        }
    }
}
puts "macro clock pins held off the tree: [llength $macro_pins]"

clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

source $::env(FLOW_LIB)/clock_tree.tcl

# Each macro clock pin gets a buffer of its own beside the nearest free-running leaf buffer, on
# the same input net, so it sits at the registers' depth. Straight on a leaf, the 25 fF pin was
# clocked about 130 ps after the registers.
set macro_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set joined 0
foreach entry $macro_pins {
    lassign $entry pin root
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach item [tree_nets $root 0] {
        lassign $item net kind height
        if {$kind ne "leaf"} {
            continue
        }
        lassign [driver_location $net] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf under [$root getName] for [[$pin getInst] getName]"
    }
    set leaf_driver [driver_inst $best]
    set parent [[$leaf_driver findITerm A] getNet]
    set name "macro_clock_buffer_$joined"
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr joined
}
puts "macro clock pins joined to the register tree: $joined"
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
set reports $::env(REPORT_DIR)
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 >> $reports/cts_skew.txt
report_worst_slack -max -digits 1 > $reports/cts_timing.txt
report_worst_slack -min -digits 1 >> $reports/cts_timing.txt

source $::env(FLOW_LIB)/save.tcl
