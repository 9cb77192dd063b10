# Scan chains stitched by location, kept by clock domain

source $::env(FLOW_LIB)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(FLOW_LIB)/scan_common.tcl

# flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {[string match $::env(SCAN_FLOP_PREFIX)* [[$inst getMaster] getName]]} {
        set clock [clock_root [$inst findITerm CLK]]
        dict lappend domains $clock [list $inst {*}[centre $inst]]
    }
}
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
dict for {clock flops} $domains {
    if {$clock ni $chain_clocks} {
        error "[llength $flops] scan flops on clock '$clock', which has no chain"
    }
}

# Each domain's flops are cut into vertical stripes, one a chain. A chain runs north along the
# west half of its stripe and back south along the east half, so both ends lie near the south pins.
set chains {}
foreach clock [lsort -unique $chain_clocks] {
    set indexes [lsearch -all $chain_clocks $clock]
    set flops [lsort -integer -index 1 [dict get $domains $clock]]
    set count [llength $flops]
    set stripes [llength $indexes]
    set stripe 0
    foreach index $indexes {
        set first [expr {$stripe * $count / $stripes}]
        set last [expr {($stripe + 1) * $count / $stripes - 1}]
        set members [lrange $flops $first $last]
        set half [expr {[llength $members] / 2}]
        set order [concat [lsort -integer -index 2 [lrange $members 0 $half-1]] \
                          [lsort -integer -decreasing -index 2 [lrange $members $half end]]]
        set order [lmap flop $order {lindex $flop 0}]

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
        incr stripe
    }
}

# stitch
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
set old_outputs {}
dict for {index chain} $chains {
    lassign $chain clock order
    set scan_in [$block findBTerm "$::env(SCAN_IN)\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$::env(SCAN_IN)_$index"]
        $scan_in connect $net
    }
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
    }
    set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$index\]"]
    if {[$scan_out getNet] ne "NULL"} {
        lappend old_outputs [$scan_out getNet]
        $scan_out disconnect
    }
    $scan_out connect $net
    puts $report "chain $index clock $clock length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    puts "scan chain $index: $clock, [llength $order] flops"
}
close $report

# The scan outputs were tied low in the RTL: drop the tie cells left without loads.
foreach net [lsort -unique $old_outputs] {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        continue
    }
    foreach pin [$net getITerms] {
        odb::dbInst_destroy [$pin getInst]
    }
    odb::dbNet_destroy $net
}

# Scan enable tree: one buffer for every group of nearby enable pins, level by level up to the port.
proc buffer_tree {pins level} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set fanout $::env(SCAN_ENABLE_FANOUT)
    if {[llength $pins] <= $fanout} {
        return $pins
    }
    set inputs {}
    for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
        set group [lrange $pins $first [expr {$first + $fanout - 1}]]
        set name "scan_enable_buffer_${level}_[expr {$first / $fanout}]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach pin $group {
            $pin connect $net
            lassign [centre [$pin getInst]] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
    }
    buffer_tree $inputs [expr {$level + 1}]
}

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set enable_pins {}
dict for {index chain} $chains {
    foreach flop [lindex $chain 1] {
        lappend enable_pins [$flop findITerm SE]
    }
}
foreach pin [buffer_tree $enable_pins 0] {
    $pin connect $scan_enable
}

global_connect
source $::env(FLOW_LIB)/save.tcl
