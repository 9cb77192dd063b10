# Floorplan and scan targets on a placed DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0
set listed 0

# Misses listed in signoff/pending as floorplan_NAME are reported but do not fail the check.
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^floorplan_(\S+)\s} $line -> key]} {
            lappend pending $key
        }
    }
    close $file
}

proc result {ok name detail} {
    global passed failed listed pending
    if {$ok} {
        puts "PASS $name: $detail"
        incr passed
    } elseif {$name in $pending} {
        puts "MISS $name (listed in signoff/pending): $detail"
        incr listed
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]

# keep-out
set keepout ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
        set keepout [$blockage getBBox]
    }
}
if {$keepout eq ""} {
    result 0 keepout "no hard placement blockage"
    set keepout_area 0
} else {
    set side_x [microns [$keepout getDX]]
    set side_y [microns [$keepout getDY]]
    set keepout_area [expr {$side_x * $side_y}]
    set share [expr {$keepout_area / $die_area}]
    lassign $::env(KEEPOUT_CENTER) want_x want_y
    set centre_x [expr {[microns [expr {[$keepout xMin] + [$keepout xMax] - 2 * [$die xMin]}]] / 2 / [microns [$die dx]]}]
    set centre_y [expr {[microns [expr {[$keepout yMin] + [$keepout yMax] - 2 * [$die yMin]}]] / 2 / [microns [$die dy]]}]
    result [expr {abs($side_x - $side_y) < 0.5}] keepout_square [format "%.2f x %.2f um" $side_x $side_y]
    result [expr {abs($share - $::env(KEEPOUT_SHARE)) < 0.002}] keepout_size [format "%.2f%% of the outline" [expr {100 * $share}]]
    result [expr {abs($centre_x - $want_x) < 0.005 && abs($centre_y - $want_y) < 0.005}] keepout_position \
        [format "centre at %.3f, %.3f of the outline" $centre_x $centre_y]

    set covered {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
            && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
            lappend covered [[$box getTechLayer] getName]
        }
    }
    set missing {}
    set above {}
    set top_level [[[$block getTech] findLayer $::env(KEEPOUT_TOP_LAYER)] getRoutingLevel]
    foreach layer [[$block getTech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        if {[$layer getRoutingLevel] <= $top_level && [$layer getName] ni $covered} {
            lappend missing [$layer getName]
        }
        if {[$layer getRoutingLevel] > $top_level && [$layer getName] in $covered} {
            lappend above [$layer getName]
        }
    }
    result [expr {![llength $missing]}] keepout_routing "block layers without a blockage: [expr {[llength $missing] ? $missing : {none}}]"
    result [expr {![llength $above]}] keepout_open_above "blocked layers above $::env(KEEPOUT_TOP_LAYER): [expr {[llength $above] ? $above : {none}}]"

    set inside {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
            lappend inside [plain_name $inst]
        }
    }
    result [expr {![llength $inside]}] keepout_empty "[llength $inside] instances inside"

    set grid_inside 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape xMax] > [$keepout xMin] && [$shape xMin] < [$keepout xMax]
                    && [$shape yMax] > [$keepout yMin] && [$shape yMin] < [$keepout yMax]} {
                    incr grid_inside
                }
            }
        }
    }
    result [expr {$grid_inside == 0}] keepout_grid "$grid_inside power grid shapes inside"

    # The abstract, where one is given: no obstruction over the keep-out or above the block's layers
    if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
        set over {}
        set layers 0
        set layer ""
        set in_obs 0
        set lef [open $::env(ABSTRACT_LEF)]
        while {[gets $lef line] >= 0} {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set in_obs 1
            } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
                set in_obs 0
            } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
                incr layers
                set tech_layer [[$block getTech] findLayer $layer]
                if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] > $top_level} {
                    lappend over "$layer (above $::env(KEEPOUT_TOP_LAYER))"
                }
            } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
                if {$x2 > [microns [$keepout xMin]] && $x1 < [microns [$keepout xMax]]
                    && $y2 > [microns [$keepout yMin]] && $y1 < [microns [$keepout yMax]]} {
                    lappend over "$layer over the keep-out"
                }
            }
        }
        close $lef
        set over [lsort -unique $over]
        result [expr {$layers > 0 && ![llength $over]}] keepout_abstract \
            "[file tail $::env(ABSTRACT_LEF)]: $layers obstructed layers, blocked: [expr {[llength $over] ? $over : {none}}]"
    }
}

# utilization at start: synthesized cells and macros over the core less the keep-out
set masters {}
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line -> name] && [[ord::get_db] findMaster $name] ne "NULL"} {
        dict incr masters $name
    }
}
close $netlist
set start_area 0.0
dict for {name count} $masters {
    set master [[ord::get_db] findMaster $name]
    set start_area [expr {$start_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$start_area / ($core_area - $keepout_area)}]
lassign $::env(UTILIZATION_RANGE) low high
result [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.2f%% at start (%.0f um2 synthesized), allowed %.1f%% to %.1f%%" [expr {100 * $utilization}] $start_area \
        [expr {100 * $low}] [expr {100 * $high}]]

# placed cells, scan flops, taps and repair buffers included, fill left out, for the record
set cell_area 0.0
set macros {}
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        incr logic_cells
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}
puts [format "NOTE placed utilization: %.1f%%" [expr {100 * $cell_area / ($core_area - $keepout_area)}]]

# SLVT share of the standard cells, taps and fill left out
set slvt_share [expr {$logic_cells ? double($slvt_cells) / $logic_cells : 1.0}]
result [expr {$logic_cells > 0 && $slvt_share <= $::env(SLVT_SHARE_LIMIT)}] slvt_share \
    [format "%.1f%% (%d of %d cells), at most %.0f%%" [expr {100 * $slvt_share}] $slvt_cells $logic_cells \
        [expr {100 * $::env(SLVT_SHARE_LIMIT)}]]

# outline
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
result [expr {abs($die_width / $die_height - 1.5) < 0.01}] outline_aspect \
    [format "die %.3f x %.3f um, %.0f um2, aspect %.3f" $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]

# macro orientation and face-to-face pairs
set bad {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend bad "[plain_name $inst] [$inst getOrient]"
    }
}
result [expr {![llength $bad]}] macro_orientation "[llength $macros] macros, not in R0, MY, MX or R180: [expr {[llength $bad] ? $bad : {none}}]"

set unpaired {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x64" || [$inst getOrient] ne "MY"} {
        continue
    }
    set box [$inst getBBox]
    set partner ""
    foreach other $macros {
        set other_box [$other getBBox]
        set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
        if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] && abs($gap - $::env(PIN_CHANNEL)) < 0.5} {
            set partner $other
        }
    }
    if {$partner eq ""} {
        lappend unpaired [plain_name $inst]
    }
}
set srams [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] fakeram_256x64]]
result [expr {![llength $unpaired] && $srams > 0}] macro_pairs "$srams SRAMs, MY macros without an R0 partner across the channel: [expr {[llength $unpaired] ? $unpaired : {none}}]"

# pins: side and layer
set routing_layers {}
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set top_index [lsearch $routing_layers $::env(MAX_ROUTING_LAYER)]
set misplaced {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[matches_any $name $::env(WEST_PINS)]} {
        set want west
        set layers $::env(HOR_PIN_LAYERS)
    } elseif {[matches_any $name $::env(EAST_PINS)]} {
        set want east
        set layers $::env(HOR_PIN_LAYERS)
    } elseif {[matches_any $name $::env(SOUTH_PINS)]} {
        set want south
        set layers $::env(VER_PIN_LAYERS)
    } else {
        continue
    }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= [$die xMin]} {
                set side west
            } elseif {[$box xMax] >= [$die xMax]} {
                set side east
            } elseif {[$box yMin] <= [$die yMin]} {
                set side south
            } else {
                set side north
            }
            if {$side ne $want || $layer ni $layers || [lsearch $routing_layers $layer] > $top_index} {
                lappend misplaced "$name $side $layer"
            }
        }
    }
}
result [expr {![llength $misplaced]}] pins "[llength [$block getBTerms]] ports, misplaced: [expr {[llength $misplaced] ? [lrange $misplaced 0 9] : {none}}]"

# pins: each interface in one run on its side, with no gap wider than PIN_GROUP_GAP
set scattered {}
foreach pattern $::env(PIN_GROUPS) {
    set positions {}
    foreach port [$block getBTerms] {
        if {![string match $pattern [$port getName]]} {
            continue
        }
        set box [$port getBBox]
        if {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]} {
            lappend positions [list [microns [$box yCenter]] [$port getName]]
        } else {
            lappend positions [list [microns [$box xCenter]] [$port getName]]
        }
    }
    if {![llength $positions]} {
        lappend scattered "$pattern: no port"
        continue
    }
    set positions [lsort -real -index 0 $positions]
    set widest 0
    foreach before [lrange $positions 0 end-1] after [lrange $positions 1 end] {
        set gap [expr {[lindex $after 0] - [lindex $before 0]}]
        if {$gap > $widest} {
            set widest $gap
            set between "[lindex $before 1] and [lindex $after 1]"
        }
    }
    if {$widest > $::env(PIN_GROUP_GAP)} {
        lappend scattered [format "%s: %.1f um between %s" $pattern $widest $between]
    }
}
result [expr {![llength $scattered]}] pin_groups "[llength $::env(PIN_GROUPS)] interfaces, gaps over $::env(PIN_GROUP_GAP) um: [expr {[llength $scattered] ? $scattered : {none}}]"

# pins: where the block holds the pins of an earlier release (PIN_FILE), every signal port has
# exactly the one rectangle that the table gives it
if {[info exists ::env(PIN_FILE)] && $::env(PIN_FILE) ne ""} {
    set table {}
    set stream [open $::env(PIN_FILE)]
    set unparsed 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[regexp {^(\S+) (\S+ -?\d+ -?\d+ -?\d+ -?\d+)$} $line -> name shape]} {
            dict set table $name $shape
        } else {
            incr unparsed
        }
    }
    close $stream
    set moved {}
    foreach port [$block getBTerms] {
        if {[[$port getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$port getName]
        set shapes {}
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
        if {![dict exists $table $name] || $shapes ne [list [dict get $table $name]]} {
            lappend moved $name
        }
        dict unset table $name
    }
    set extra [dict keys $table]
    result [expr {!$unparsed && ![llength $moved] && ![llength $extra]}] pins_held \
        "[file tail $::env(PIN_FILE)]: $unparsed unparsed lines, [llength $moved] ports off their table entry\
        ([expr {[llength $moved] ? [lrange $moved 0 9] : {none}}]), [llength $extra] table entries that are no port"
}

# routing layers against the limits
set limits [open $::env(LIMITS_FILE)]
set top_layer ""
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
result [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] routing_layers \
    "signals up to $::env(MAX_ROUTING_LAYER), limit $top_layer"

# scan chains
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Loads of a net past the buffers and inverters that repair put in, as {pin object} or {port object}.
proc loads_through_buffers {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[matches_any [[$inst getMaster] getName] {BUF* INV* HB*}]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend loads {*}[loads_through_buffers [$output getNet]]
            }
        } else {
            lappend loads [list pin $pin]
        }
    }
    foreach port [$net getBTerms] {
        lappend loads [list port $port]
    }
    return $loads
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match $::env(SCAN_FLOP_PREFIX)* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set lengths {}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set want_clock [lindex $chain_clocks $index]
    set port [$block findBTerm "$::env(SCAN_IN)\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
        set next ""
        foreach load [loads_through_buffers $net] {
            lassign $load kind object
            if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
                set next [$object getInst]
            } elseif {$kind eq "port" && [$object getName] eq "$::env(SCAN_OUT)\[$index\]"} {
                set ended 1
            }
        }
        if {$next eq ""} {
            break
        }
        incr length
        dict incr scan_flops [$next getName]
        lappend clocks [clock_root [$next findITerm CLK]]
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
    set clocks [lsort -unique $clocks]
    set sync_end [expr {$last ne "" && [string match $::env(SYNC_FIRST_STAGES) [plain_name $last]]}]
    result [expr {$ended && $length > 0 && $clocks eq [list $want_clock] && !$sync_end}] chain_$index \
        "$length flops on [expr {[llength $clocks] ? $clocks : {no clock}}], [expr {$ended ? {reaches} : {does not reach}}] $::env(SCAN_OUT)\[$index\][expr {$sync_end ? {, ends on a synchronizer} : {}}]"
}
set unchained 0
set repeated 0
dict for {name count} $scan_flops {
    if {$count == 0} {
        incr unchained
    } elseif {$count > 1} {
        incr repeated
    }
}
result [expr {$unchained == 0 && $repeated == 0}] chain_cover \
    "[dict size $scan_flops] scan flops, $unchained in no chain, $repeated in several"

set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set enable_fanout [llength [$enable_net getITerms]]
result [expr {$enable_fanout <= 2 * $::env(SCAN_ENABLE_FANOUT)}] scan_enable_tree "$::env(SCAN_ENABLE) drives $enable_fanout pins"

if {$listed} {
    puts "$listed listed misses"
}
puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
