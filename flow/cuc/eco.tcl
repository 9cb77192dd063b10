# Revision B: the late change, made on revision A's routed database

set ::clock_tree_built 1
source $::env(FLOW_LIB)/open.tcl
source $::env(FLOW_LIB)/clock_tree.tcl
source $::env(BLOCK_DIR)/clock.tcl
unset_dont_use $::env(HOLD_BUFFERS)
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
source $::env(BLOCK_DIR)/route.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
source $::env(ECO_PATCH)

# Slack of revision A on its extracted wires, for the record
foreach corner {slow fast} {
    read_spef -corner $corner $::env(A_SPEF_DIR)/$::env(DESIGN)_$corner.spef
}
report_worst_slack -max -digits 1 > $reports/eco_timing.txt
report_worst_slack -min -digits 1 >> $reports/eco_timing.txt

# Names in the database carry escapes before / [ and ]; the patch has plain names.
proc plain {name} {
    string map {\\ ""} $name
}
proc escaped {name} {
    string map {/ \\/ [ \\[ ] \\]} $name
}
set instances {}
foreach inst [$block getInsts] {
    dict set instances [plain [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
    dict set nets [plain [$net getName]] $net
}
set before [dict size $instances]

remove_fillers
global_route -start_incremental

# new registers as scan flops, new gates and nets
set added {}
set new_flops {}
foreach flop $eco_flops {
    lassign $flop name master clock_kind clock_source
    if {![regexp {^DFFHQN(x[0-9]+)(_.*)$} $master -> drive suffix]} {
        error "no scan twin for $master"
    }
    set inst [odb::dbInst_create $block [$db findMaster $::env(SCAN_FLOP_PREFIX)$drive$suffix] [escaped $name]]
    dict set instances $name $inst
    lappend added $inst
    lappend new_flops [list $inst $clock_kind $clock_source]
}
foreach cell $eco_cells {
    lassign $cell name master
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    dict set instances $name $inst
    lappend added $inst
}
foreach name $eco_nets {
    dict set nets $name [odb::dbNet_create $block $name]
}

set touched {}
foreach connection [concat $eco_connections $eco_rewired] {
    lassign $connection inst_name pin net_name
    set pin [[dict get $instances $inst_name] findITerm $pin]
    if {[$pin getNet] ne "NULL"} {
        lappend touched [$pin getNet]
        $pin disconnect
    }
    set net [dict get $nets $net_name]
    $pin connect $net
    lappend touched $net
}

# gates of revision A left without loads
set removed 0
foreach name $eco_removed {
    set inst [dict get $instances $name]
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
            lappend touched [$pin getNet]
        }
    }
    odb::dbInst_destroy $inst
    dict unset instances $name
    incr removed
}
set live {}
foreach net [lsort -unique $touched] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    } else {
        lappend live $net
    }
}
set touched $live

# Each new cell goes where its placed neighbours are, the cells joined only to new cells last.
proc neighbours_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst isPlaced]} {
                set box [$other_inst getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
    }
    if {$count == 0} {
        return ""
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}
set unplaced $added
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
    set left {}
    foreach inst $unplaced {
        set centre [neighbours_centre $inst]
        if {$centre eq ""} {
            lappend left $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set unplaced $left
}
if {[llength $unplaced]} {
    error "[llength $unplaced] new cells have no placed neighbour"
}

# New registers join the nearest leaf of their clock, free-running or behind their clock gate.
proc nearest_flop {flops x y} {
    set best ""
    foreach flop $flops {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    return $best
}
proc scan_flops_on {net} {
    set flops {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[string match $::env(SCAN_FLOP_PREFIX)* [[$inst getMaster] getName]] && [$inst findITerm SI] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}
set joined {}
foreach entry $new_flops {
    lassign $entry flop clock_kind clock_source
    if {$clock_kind eq "port"} {
        set root [[$block findBTerm $clock_source] getNet]
        set gated 0
    } else {
        set root [[[dict get $instances $clock_source] findITerm GCLK] getNet]
        set gated 1
    }
    lassign [$flop getLocation] x y
    set best ""
    foreach item [tree_nets $root $gated] {
        lassign $item net kind height
        # A register on a free-running clock must not land behind a clock gate.
        if {$kind eq "trunk" || ($clock_kind eq "port" && $kind ne "leaf") || [llength [scan_flops_on $net]] == 0} {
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
        error "no leaf with scan flops under $clock_source for [$flop getName]"
    }
    set neighbours [scan_flops_on $best]
    set fanout [llength [$best getITerms]]
    [$flop findITerm CLK] connect $best
    lappend touched $best

    # Scan: the new flop goes into the chain just ahead of the nearest flop on its leaf, and takes
    # that flop's scan enable net.
    set next [nearest_flop $neighbours $x $y]
    set next_input [$next findITerm SI]
    set chain_net [$next_input getNet]
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]
    $next_input disconnect
    [$flop findITerm SI] connect $chain_net
    set qn [$flop findITerm QN]
    set output [$qn getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$flop getName]_scan"]
        $qn connect $output
    }
    $next_input connect $output
    lappend touched $chain_net $output [[$flop findITerm SE] getNet]
    lappend joined [list [plain [$flop getName]] [plain [$best getName]] $fanout [plain [$next getName]]]
}

# The chain report gains the new flops: each chain is found by following it to its scan output.
# Repair may have put buffers, delay cells or inverter pairs on a chain's links, so each link is
# followed through single-input cells, up to 16 deep, to the next scan input. Six fell short on one
# link of the gated layout.
proc next_in_chain {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 16} {incr depth} {
        set following {}
        foreach current $frontier {
            foreach port [$current getBTerms] {
                if {[regexp "^$::env(SCAN_OUT)\\\[(\\d+)\\\]$" [$port getName] -> index]} {
                    return [list port $index]
                }
            }
            foreach pin [$current getITerms] {
                if {![$pin isInputSignal]} {
                    continue
                }
                set inst [$pin getInst]
                if {[[$pin getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                    continue
                }
                set inputs 0
                foreach input [$inst getITerms] {
                    incr inputs [$input isInputSignal]
                }
                if {$inputs != 1} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend following [$output getNet]
                    }
                }
            }
        }
        set frontier $following
    }
    return ""
}
proc chain_index {flop} {
    for {set step 0} {$step < 100000} {incr step} {
        set found [next_in_chain [[$flop findITerm QN] getNet]]
        if {$found eq ""} {
            error "the chain after [$flop getName] ends before a scan output"
        }
        lassign $found kind value
        if {$kind eq "port"} {
            return $value
        }
        set flop $value
    }
    error "no scan output after [$flop getName]"
}
set lines {}
set source [open $::env(A_CHAINS)]
foreach line [split [string trim [read $source]] \n] {
    regexp {^chain (\d+) } $line -> index
    dict set lines $index $line
}
close $source
foreach entry $new_flops {
    set flop [lindex $entry 0]
    set index [chain_index $flop]
    set line [dict get $lines $index]
    regexp { length (\d+) first (\S+) } $line -> length first
    set line [string map [list " length $length " " length [expr {$length + 1}] "] $line]
    set next [lindex [lsearch -inline -index 0 $joined [plain [$flop getName]]] 3]
    if {[plain $first] eq $next} {
        set line [string map [list " first $first " " first [$flop getName] "] $line]
    }
    dict set lines $index $line
}
set report [open $reports/scan_chains_ordered.txt w]
dict for {index line} $lines {
    puts $report $line
}
close $report

# Only new cells move: every other cell is held where it stands while the new ones are legalized.
proc legalize {added} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
legalize $added

# The copied logic has nets of high fanout, which the netlist of the changed RTL leaves to
# repair. Each gets a buffer for every group of nearby loads, without touching other nets.
set fanout_buffer [$db findMaster BUFx4f_ASAP7_75t_R]
set repaired 0
foreach inst $added {
    foreach output [$inst getITerms] {
        set net [$output getNet]
        if {![$output isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                lappend loads [list $pin {*}[[$pin getInst] getLocation]]
            }
        }
        if {[llength $loads] <= $::env(ECO_MAX_FANOUT)} {
            continue
        }
        set loads [lsort -integer -index 1 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $::env(ECO_MAX_FANOUT)} {
            set group [lrange $loads $first [expr {$first + $::env(ECO_MAX_FANOUT) - 1}]]
            set x 0
            set y 0
            foreach load $group {
                incr x [lindex $load 1]
                incr y [lindex $load 2]
            }
            set name "eco_fanout_$repaired"
            set buffer [odb::dbInst_create $block $fanout_buffer $name]
            set group_net [odb::dbNet_create $block "${name}_out"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $group_net
            foreach load $group {
                set pin [lindex $load 0]
                $pin disconnect
                $pin connect $group_net
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend added $buffer
            lappend touched $group_net
            incr repaired
        }
    }
}
puts "eco fanout buffers: $repaired"
global_connect
legalize $added

# Setup repair of the change alone. Old cells are held, and so are the nets that no new cell
# touches, so repair can only size new cells and buffer the nets that the change loads.
set new_nets {}
foreach inst $added {
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
            dict set new_nets [$pin getNet] 1
        }
    }
}
set held_insts {}
foreach inst [$block getInsts] {
    if {$inst ni $added && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $new_nets $net] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair $inst 1
}
estimate_parasitics -placement
report_worst_slack -max -digits 1 >> $reports/eco_timing.txt
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
# repair may have removed some of the fanout buffers
set added [lmap inst $added {expr {[catch {$inst getName}] ? [continue] : $inst}}]
set repair_buffers 0
foreach inst [$block getInsts] {
    if {![dict exists $before_repair $inst]} {
        lappend added $inst
        incr repair_buffers
    }
}
puts "eco repair buffers: $repair_buffers"
global_connect
legalize $added

# Hold at the changed endpoints, mended with delay cells ahead of each pin that misses.
estimate_parasitics -placement
set endpoints {}
foreach connection $eco_rewired {
    lassign $connection inst_name pin
    lappend endpoints "[escaped $inst_name]/[escaped $pin]"
}
foreach entry $joined {
    lassign $entry flop
    lappend endpoints "[escaped $flop]/D" "[escaped $flop]/SI"
}
set hold_cells 0
foreach round {1 2 3 4 5 6} {
    set missed {}
    foreach name $endpoints {
        set pin [get_pins $name]
        if {[get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN)} {
            lappend missed $pin
        }
    }
    if {![llength $missed]} {
        break
    }
    foreach pin $missed {
        set inst [dict get $instances [plain [get_full_name [get_property $pin instance]]]]
        set location [lmap value [$inst getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
        set buffer [insert_buffer -buffer_cell [lindex $::env(HOLD_BUFFERS) end] -load_pins $pin \
            -location $location -buffer_name eco_hold -net_name eco_hold_net]
        set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
        lappend added $buffer
        incr hold_cells
    }
    legalize $added
    estimate_parasitics -placement
}
puts "eco hold cells: $hold_cells"

# The changed nets lose their wires and are routed again.
foreach inst $added {
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
            lappend touched [$pin getNet]
        }
    }
}
set rerouted 0
foreach net [lsort -unique $touched] {
    if {[catch {$net getName}]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_connect
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antenna.txt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set report [open $reports/eco_summary.txt w]
puts $report "cells added: [llength $added] (patch [llength $eco_flops] registers and [llength $eco_cells] gates, fanout buffers $repaired, repair buffers $repair_buffers, hold $hold_cells)"
puts $report "cells removed: $removed"
puts $report "nets rerouted: $rerouted"
foreach entry $joined {
    lassign $entry flop leaf fanout next
    puts $report "register $flop: clock leaf $leaf (fanout $fanout before), scan ahead of $next"
}
close $report

estimate_parasitics -placement
report_worst_slack -max -digits 1 >> $reports/eco_timing.txt
report_worst_slack -min -digits 1 >> $reports/eco_timing.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $reports/eco_timing.txt

source $::env(FLOW_LIB)/save.tcl
