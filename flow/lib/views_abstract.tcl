# Abstract and netlist of the final layout, for the level above

foreach lib $::env(LAYOUT_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(IN_DB)
set views $::env(VIEW_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every layer that the block uses is blocked over the whole outline, then the monitor keep-out is
# cut out of each, so that the chip can place its monitor there. Nothing above the block's top
# layer is blocked, and the chip reaches the monitor from there.
set whole $views/$::env(DESIGN)_whole.lef
write_abstract_lef -bloat_occupied_layers $whole

set keepout ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
        set keepout [$blockage getBBox]
    }
}
if {$keepout eq ""} {
    error "no keep-out in $::env(IN_DB)"
}
set die [$block getDieArea]
proc microns {value} {
    format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}]
lassign $outline die_left die_bottom die_right die_top
lassign [lmap value [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] {microns $value}] \
    left bottom right top
set around [list \
    [list $die_left $die_bottom $die_right $bottom] \
    [list $die_left $top $die_right $die_top] \
    [list $die_left $bottom $left $top] \
    [list $right $bottom $die_right $top]]

set top_level [[[$block getTech] findLayer $::env(KEEPOUT_TOP_LAYER)] getRoutingLevel]
set input [open $whole]
set output [open $views/$::env(DESIGN).lef w]
set in_obs 0
set cut 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set layer [[$block getTech] findLayer $name]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            error "the abstract blocks $name, above $::env(KEEPOUT_TOP_LAYER)"
        }
    } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
        set box [lmap value [list $x1 $y1 $x2 $y2] {format %.3f $value}]
        if {$box ne $outline} {
            error "the abstract has an obstruction other than the outline: $line"
        }
        foreach rect $around {
            puts $output "${indent}RECT  [join $rect] ;"
        }
        incr cut
        continue
    }
    puts $output $line
}
close $input
close $output
file delete $whole
if {!$cut} {
    error "the abstract has no obstruction to cut the keep-out from"
}
puts "abstract: keep-out cut from the obstructions of $cut layers"

write_verilog $views/$::env(DESIGN).v
