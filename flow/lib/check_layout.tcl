# Placement, macro and supply checks on a placed database

foreach lib $::env(LAYOUT_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_DIR)/checks_layout.txt w]
set failures 0

proc fail {check text} {
    global report failures
    puts $report "FAIL $check: $text"
    puts "FAIL $check: $text"
    incr failures
}

proc overlap {a b} {
    expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}
}

# legal placement
if {[catch {check_placement -verbose -report_file_name $::env(REPORT_DIR)/checks_placement.txt} message]} {
    fail placement $message
}

# keep-out: the hard placement blockage that belongs to no instance
set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
        lappend keepouts [$blockage getBBox]
    }
}
if {![llength $keepouts]} {
    fail keepout "no hard placement blockage"
}

# Track positions of a layer along one axis, kept once found.
proc tracks {layer axis} {
    global track_cache
    set key [$layer getName]/$axis
    if {![info exists track_cache($key)]} {
        set grid [[ord::get_db_block] findTrackGrid $layer]
        set positions [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
        set track_cache($key) [dict create {*}[concat {*}[lmap position $positions {list $position 1}]]]
    }
    return $track_cache($key)
}

# macros
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set orientations $::env(MACRO_ORIENTATIONS)
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isFixed]} {
        fail macro_fixed "$name is [$macro getPlacementStatus]"
    }
    if {[$macro getOrient] ni $orientations} {
        fail macro_orientation "$name is [$macro getOrient], not one of $orientations"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
        fail macro_grid [format "%s at x %.3f is off the site grid" $name [expr {[$box xMin] / double($dbu)}]]
    }
    set off_track {}
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set pin [$iterm getBBox]
        if {[[$shape getTechLayer] getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set axis y
        } else {
            set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set axis x
        }
        if {![dict exists [tracks [$shape getTechLayer] $axis] $centre]} {
            lappend off_track [[$iterm getMTerm] getName]
        }
    }
    if {[llength $off_track]} {
        fail macro_grid "$name has [llength $off_track] pins off their tracks, such as [lindex $off_track 0]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macro_core "$name reaches outside the core"
    }
    foreach keepout $keepouts {
        if {[overlap $box $keepout]} {
            fail macro_keepout "$name lies in the keep-out"
        }
    }
    foreach other $macros {
        if {$other ne $macro && [$macro getId] < [$other getId] && [overlap $box [$other getBBox]]} {
            fail macro_overlap "$name overlaps [$other getName]"
        }
    }
}
puts $report "[llength $macros] macros checked"

# supply pins on the grid nets
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[dict exists $supplies $type] && [$iterm getNet] ne [dict get $supplies $type]} {
            if {$unconnected < 20} {
                fail supply_pin "[$inst getName]/[[$iterm getMTerm] getName] is not on [[dict get $supplies $type] getName]"
            }
            incr unconnected
        }
    }
}
if {$unconnected > 20} {
    fail supply_pin "$unconnected supply pins off the grid nets in all"
}

# grid connectivity down to the cells
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(REPORT_DIR)/checks_grid_$net.txt} message]} {
        fail supply_grid "$net: $message"
    }
}

puts $report "$failures failures"
close $report
if {$failures} {
    error "$failures layout checks failed, see $::env(REPORT_DIR)/checks_layout.txt"
}
