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

# Scan flops grouped by the leaf net at their clock pins, each leaf with its clock and centre
set leaf_flops {}
foreach inst [$block getInsts] {
    if {[string match $::env(SCAN_FLOP_PREFIX)* [[$inst getMaster] getName]]} {
        dict lappend leaf_flops [[$inst findITerm CLK] getNet] $inst
    }
}
set domains {}
dict for {leaf flops} $leaf_flops {
    set x 0
    set y 0
    foreach flop $flops {
        lassign [centre $flop] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
    }
    set count [llength $flops]
    set clock [clock_root [[lindex $flops 0] findITerm CLK]]
    if {$clock ni $chain_clocks} {
        error "$count scan flops on clock '$clock', which has no chain"
    }
    dict lappend domains $clock [list $flops [expr {$x / $count}] [expr {$y / $count}]]
}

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

# As at placement, each chain takes a vertical stripe of its clock's flops, north along the west
# half and back south along the east half. The stripes are now cut between leaves, so that a
# chain crosses from one leaf to another only once for each leaf it holds.
set chains {}
foreach clock [lsort -unique $chain_clocks] {
    set indexes [lsearch -all $chain_clocks $clock]
    set leaves [lsort -integer -index 1 [dict get $domains $clock]]
    set total 0
    foreach leaf $leaves {
        incr total [llength [lindex $leaf 0]]
    }
    set stripes [llength $indexes]
    set stripe_leaves [lrepeat $stripes {}]
    set taken 0
    foreach leaf $leaves {
        set size [llength [lindex $leaf 0]]
        set stripe [expr {min($stripes - 1, ($taken + $size / 2) * $stripes / $total)}]
        lset stripe_leaves $stripe [concat [lindex $stripe_leaves $stripe] [list $leaf]]
        incr taken $size
    }

    foreach index $indexes members $stripe_leaves {
        set half [expr {[llength $members] / 2}]
        set path [concat [lsort -integer -index 2 [lrange $members 0 $half-1]] \
                         [lsort -integer -decreasing -index 2 [lrange $members $half end]]]
        set order {}
        set x [lindex $path 0 1]
        set y 0
        foreach leaf $path {
            set part [leaf_order [lindex $leaf 0] $x $y]
            lappend order {*}$part
            lassign [centre [lindex $part end]] x y
        }

        # A synchronizer's first stage must not drive a scan output.
        set end [expr {[llength $order] - 1}]
        for {set i $end} {$i >= 0} {incr i -1} {
            if {![string match $::env(SYNC_FIRST_STAGES) [string map {\\ ""} [[lindex $order $i] getName]]]} {
                break
            }
        }
        if {$i < 0} {
            error "chain $index holds only synchronizer stages"
        }
        if {$i != $end} {
            set moved [lindex $order $i]
            set order [lreplace $order $i $i]
            lappend order $moved
        }
        dict set chains $index [list $clock $order]
    }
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
