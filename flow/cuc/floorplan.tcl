# cuc macro rows, delay line and monitor keep-out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Instance names in the database may carry escapes from the netlist.
proc macros_named {pattern} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
            lappend names [$inst getName]
        }
    }
    if {![llength $names]} {
        error "no macro matches $pattern"
    }
    return [lsort -dictionary $names]
}

proc on_grid {value origin pitch} {
    expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}
}

proc macro_width {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_height {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# A pair faces its pins into one channel: the west macro mirrored, the east one upright.
# Returns the x one site past the pair, on the site grid: the macros' M4 obstructions fill them
# to the edge, and the next site alone left 20 nm between pairs, under the M4 spacing.
proc place_pair {west east x y} {
    global core_left site_width
    set east_x [on_grid [expr {$x + [macro_width $west] + $::env(PIN_CHANNEL)}] $core_left $site_width]
    place_macro -macro_name $west -location [list $x $y] -orientation MY
    place_macro -macro_name $east -location [list $east_x $y] -orientation R0
    set channel [list [expr {$x + [macro_width $west]}] $y $east_x [expr {$y + [macro_height $west]}]]
    keep_channel_open $channel
    on_grid [expr {$east_x + [macro_width $east] + $site_width}] $core_left $site_width
}

# The placer fills pin channels with logic, which then blocks the macro pins.
proc keep_channel_open {box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
}

# keep-out: a share of the outline, centred at a fraction of it, on the block's own layers
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set keepout_side [expr {sqrt($::env(KEEPOUT_SHARE) * $die_width * $die_height)}]
lassign $::env(KEEPOUT_CENTER) center_x center_y
set keepout_left [on_grid [expr {$die_left + $center_x * $die_width - $keepout_side / 2}] $core_left $site_width]
set keepout_bottom [on_grid [expr {$die_bottom + $center_y * $die_height - $keepout_side / 2}] $core_bottom $row_height]
set keepout_right [on_grid [expr {$keepout_left + $keepout_side}] $core_left $site_width]
set keepout_top [on_grid [expr {$keepout_bottom + $keepout_side}] $core_bottom $row_height]
set keepout [lmap value [list $keepout_left $keepout_bottom $keepout_right $keepout_top] {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout
set top_level [[[$block getTech] findLayer $::env(KEEPOUT_TOP_LAYER)] getRoutingLevel]
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
        odb::dbObstruction_create $block $layer {*}$keepout
    }
}
puts [format "keep-out: %.3f %.3f %.3f %.3f" $keepout_left $keepout_bottom $keepout_right $keepout_top]

# Rows through the keep-out are split, or the taps and rails would land inside it. The rows stop
# short of it by a halo: the routing grid's cells along its edges keep only a few tracks, and
# pins packed against the edge overflowed them.
set margin [expr {round($::env(KEEPOUT_HALO) * $dbu)}]
lassign $keepout cut_left cut_bottom cut_right cut_top
set cut_left [expr {$cut_left - $margin}]
set cut_bottom [expr {$cut_bottom - $margin}]
set cut_right [expr {$cut_right + $margin}]
set cut_top [expr {$cut_top + $margin}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $cut_top || [$box yMax] <= $cut_bottom || [$box xMax] <= $cut_left || [$box xMin] >= $cut_right} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set pitch [$row getSpacing]
    set row_y [$box yMin]
    set row_left [$box xMin]
    set row_right [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_left - $row_left) / $pitch}]
    set east_start [expr {$row_left + int(ceil(double($cut_right - $row_left) / $pitch)) * $pitch}]
    set east_sites [expr {($row_right - $east_start) / $pitch}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_left $row_y $orient HORIZONTAL $west_sites $pitch
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $pitch
    }
}

# north row: tree banks, the last ones east of the keep-out
set tree_banks [macros_named $::env(TREE_BANKS)]
set east_count $::env(TREE_BANKS_EAST)
set west_banks [lrange $tree_banks 0 end-$east_count]
set east_banks [lrange $tree_banks end-[expr {$east_count - 1}] end]
set north_y [expr {$core_bottom + floor(($core_height - [macro_height [lindex $tree_banks 0]]) / $row_height) * $row_height}]
set x $core_left
foreach {west east} $west_banks {
    set x [place_pair $west $east $x $north_y]
}
if {$x > $keepout_left} {
    error "west tree banks reach the keep-out at x $x"
}
set pair_width [expr {2 * [macro_width [lindex $east_banks 0]] + $::env(PIN_CHANNEL)}]
set x [expr {$core_left + floor(($core_right - $pair_width - $core_left) / $site_width) * $site_width}]
foreach {west east} $east_banks {
    set x [place_pair $west $east $x $north_y]
}

# The buses from the east tree banks pass through the gap north of the keep-out and fan out at
# both of its ends. Logic placed in those mouths left them no tracks, and window registers placed
# between them split the window's loop around the keep-out, so the whole gap gets a soft blockage.
set mouth_left [expr {[[[$block findInst [lindex $west_banks end]] getBBox] xMax] / double($dbu)}]
set mouth_right [expr {[[[$block findInst [lindex $east_banks 0]] getBBox] xMin] / double($dbu)}]
keep_channel_open [list $mouth_left $keepout_top $mouth_right $core_top]

# south row: descriptor banks, then bitmaps
set x $core_left
foreach {west east} [concat [macros_named $::env(DESCRIPTOR_BANKS)] [macros_named $::env(BITMAPS)]] {
    set x [place_pair $west $east $x $core_bottom]
}

# Delay line: two columns of two on the west side, pins facing east, clear of the west pins.
set delay_line [macros_named $::env(DELAY_LINE)]
set rf_width [macro_width [lindex $delay_line 0]]
set rf_height [macro_height [lindex $delay_line 0]]
set band_bottom [expr {$core_bottom + [macro_height [lindex $tree_banks 0]]}]
set rf_bottom [on_grid [expr {($band_bottom + $north_y) / 2 - $rf_height}] $core_bottom $row_height]
set rf_left [on_grid [expr {$core_left + $::env(PIN_CHANNEL)}] $core_left $site_width]
foreach {first second} $delay_line {
    place_macro -macro_name $first -location [list $rf_left $rf_bottom] -orientation MY
    set first_top [expr {[[[$block findInst $first] getBBox] yMax] / double($dbu)}]
    place_macro -macro_name $second -location [list $rf_left [on_grid $first_top $core_bottom $row_height]] -orientation MY
    set second_top [expr {[[[$block findInst $second] getBBox] yMax] / double($dbu)}]
    keep_channel_open [list [expr {$rf_left + $rf_width}] $rf_bottom [expr {$rf_left + $rf_width + $::env(PIN_CHANNEL)}] $second_top]
    set rf_left [on_grid [expr {$rf_left + $rf_width + $::env(PIN_CHANNEL)}] $core_left $site_width]
}

# macro report
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "macro %-36s %-18s %-4s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
