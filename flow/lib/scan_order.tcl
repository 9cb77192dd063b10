# Scan chains stitched again once the clock tree is built, leaf by leaf

source $::env(FLOW_LIB)/open.tcl

set block [ord::get_db_block]
source $::env(FLOW_LIB)/scan_common.tcl

proc driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# Ends of each chain as stitched after placement: the net behind the port buffers that feeds the
# first scan input, and the pin that takes the last output towards the scan output port.
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set heads {}
set tails {}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set net [[$block findBTerm "$::env(SCAN_IN)\[$index\]"] getNet]
    while 1 {
        set next ""
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && [is_buffer [$pin getInst]]} {
                set next [[[$pin getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    dict set heads $index $net

    # Only the buffers that drive nothing but the way to the port are passed: repair may have put
    # a buffer there that also drives the last flop's logic.
    set tail [$block findBTerm "$::env(SCAN_OUT)\[$index\]"]
    set net [$tail getNet]
    while 1 {
        set pin [driver $net]
        if {$pin eq "" || ![is_buffer [$pin getInst]]
            || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
            break
        }
        set tail [[$pin getInst] findITerm A]
        set net [$tail getNet]
    }
    dict set tails $index $tail
}

set ::clock_tree_built 1
source $::env(BLOCK_DIR)/clock.tcl
estimate_parasitics -placement

# Flops of one leaf, each next to the one before
proc leaf_order {flops x y} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance ""
        set position 0
        foreach flop $flops {
            lassign [centre $flop] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
            incr position
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set flops [lreplace $flops $best $best]
        lassign [centre $flop] x y
    }
    return $order
}

proc clock_arrival {flop} {
    get_property [get_pins -of_objects [get_cells [string map {\\ ""} [$flop getName]]] -filter "name == CLK"] \
        arrival_min_rise
}

# Scan flops of a clock tree in the order of a depth-first walk, each branch as a list of
# {arrival flops}. Branches that the clock reaches later come first, so a link between leaves
# launches from the later leaf and is captured by the earlier one. Neighbouring leaves then share
# the deepest common clock path, whose pessimism the timer removes.
proc tree_walk {net} {
    set branches {}
    set own {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            set branch [tree_walk [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master]} {
            set branch [tree_walk [[$inst findITerm GCLK] getNet]]
        } elseif {[string match $::env(SCAN_FLOP_PREFIX)* $master]} {
            lappend own $inst
            continue
        } else {
            continue
        }
        if {[lindex $branch 1] ne ""} {
            lappend branches $branch
        }
    }
    if {[llength $own]} {
        set total 0.0
        foreach flop $own {
            set total [expr {$total + [clock_arrival $flop]}]
        }
        lappend branches [list [expr {$total / [llength $own]}] $own leaf]
    }
    set flops {}
    set total 0.0
    set count 0
    foreach branch [lsort -real -decreasing -index 0 $branches] {
        lassign $branch arrival members kind
        if {$kind eq "leaf"} {
            lappend flops $members
        } else {
            lappend flops {*}$members
        }
        set total [expr {$total + $arrival * [llength $members]}]
        incr count [llength $members]
    }
    return [list [expr {$count ? $total / $count : 0.0}] $flops]
}

# Each clock's flops, leaf by leaf in the walk's order, are cut into its chains in equal parts.
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set chains {}
set flop_count 0
foreach clock [lsort -unique $chain_clocks] {
    set indexes [lsearch -all $chain_clocks $clock]
    set walk [lindex [tree_walk [[$block findBTerm $clock] getNet]] 1]
    set order {}
    lassign [centre [lindex $walk 0 0]] x y
    foreach leaf $walk {
        set part [leaf_order $leaf $x $y]
        lappend order {*}$part
        lassign [centre [lindex $part end]] x y
    }
    set count [llength $order]
    incr flop_count $count
    set stripes [llength $indexes]
    set stripe 0
    foreach index $indexes {
        set first [expr {$stripe * $count / $stripes}]
        set last [expr {($stripe + 1) * $count / $stripes - 1}]
        set members [lrange $order $first $last]
        incr stripe

        # A synchronizer's first stage must not drive a scan output.
        set end [expr {[llength $members] - 1}]
        for {set i $end} {$i >= 0} {incr i -1} {
            if {![string match $::env(SYNC_FIRST_STAGES) [string map {\\ ""} [[lindex $members $i] getName]]]} {
                break
            }
        }
        if {$i < 0} {
            error "chain $index holds only synchronizer stages"
        }
        if {$i != $end} {
            set moved [lindex $members $i]
            set members [lreplace $members $i $i]
            lappend members $moved
        }
        dict set chains $index [list $clock $members]
    }
}

# Every scan flop must be met by one of the walks.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match $::env(SCAN_FLOP_PREFIX)* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops != $flop_count} {
    error "the clock walks meet $flop_count of $scan_flops scan flops"
}

# Stitch again. Nets that fed only scan inputs are left without loads, and go with the buffers
# that repair had put on them.
set old_nets {}
set report [open $::env(REPORT_DIR)/scan_chains_ordered.txt w]
set crossings 0
dict for {index chain} $chains {
    lassign $chain clock order
    set net [dict get $heads $index]
    set leaf ""
    foreach flop $order {
        set input [$flop findITerm SI]
        lappend old_nets [$input getNet]
        $input disconnect
        $input connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
        set flop_leaf [[$flop findITerm CLK] getNet]
        if {$flop_leaf ne $leaf} {
            incr crossings
            set leaf $flop_leaf
        }
    }
    set tail [dict get $tails $index]
    lappend old_nets [$tail getNet]
    $tail disconnect
    $tail connect $net
    puts $report "chain $index clock $clock length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    puts "scan chain $index: $clock, [llength $order] flops"
}
close $report
puts "scan chain links between leaves: [expr {$crossings - [dict size $chains]}]"

set removed 0
while {[llength $old_nets]} {
    set next {}
    foreach net [lsort -unique $old_nets] {
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
            continue
        }
        set pin [driver $net]
        if {$pin ne ""} {
            set inst [$pin getInst]
            if {[is_buffer $inst]} {
                lappend next [[$inst findITerm A] getNet]
                odb::dbInst_destroy $inst
                incr removed
            } else {
                $pin disconnect
            }
        }
        odb::dbNet_destroy $net
    }
    set old_nets $next
}
puts "buffers left without loads and removed: $removed"

source $::env(FLOW_LIB)/save.tcl
