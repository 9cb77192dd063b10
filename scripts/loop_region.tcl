# Active window: placement density around its cells, and its own paths on extracted wires

foreach lib $::env(LOOP_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(LOOP_SPEF)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set margin [expr {10 * $unit}]

# region: the window's cells and 10 um around them
set window {}
foreach inst [$block getInsts] {
    if {[string match $::env(LOOP_CELLS) [string map {\\ ""} [$inst getName]]]} {
        lappend window $inst
    }
}
set x_min 1e18
set y_min 1e18
set x_max -1e18
set y_max -1e18
foreach inst $window {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin] - $margin)}]
    set y_min [expr {min($y_min, [$box yMin] - $margin)}]
    set x_max [expr {max($x_max, [$box xMax] + $margin)}]
    set y_max [expr {max($y_max, [$box yMax] + $margin)}]
}
set cells 0.0
set macros 0.0
set free 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set width [expr {max(0, min($x_max, [$box xMax]) - max($x_min, [$box xMin]))}]
    set height [expr {max(0, min($y_max, [$box yMax]) - max($y_min, [$box yMin]))}]
    set area [expr {double($width) * $height / $unit / $unit}]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[string match FILLER* [$master getName]]} {
        set free [expr {$free + $area}]
    } else {
        set cells [expr {$cells + $area}]
    }
}
set region [expr {double($x_max - $x_min) * ($y_max - $y_min) / $unit / $unit}]
set report [open $::env(LOOP_REPORT) w]
puts $report [format "window cells: %d" [llength $window]]
puts $report [format "region: %.1f %.1f to %.1f %.1f um, %.0f um2, macros %.0f um2" \
    [expr {$x_min / double($unit)}] [expr {$y_min / double($unit)}] [expr {$x_max / double($unit)}] \
    [expr {$y_max / double($unit)}] $region $macros]
puts $report [format "standard cells %.0f um2, filler (free sites) %.0f um2, density %.1f%%" \
    $cells $free [expr {100 * $cells / ($region - $macros)}]]

# the loop's own paths
set loop [get_cells -quiet $::env(LOOP_CELLS)]
set path_kind [expr {$::env(LOOP_CHECK) eq "hold" ? "min" : "max"}]
puts $report "worst $::env(LOOP_CHECK) path inside the window:"
close $report
report_checks -path_delay $path_kind -from $loop -to $loop -format end -group_path_count 3 -digits 1 >> $::env(LOOP_REPORT)
