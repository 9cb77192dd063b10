# Walks of a built clock tree

# Nets of the tree below a net, through buffers and clock gates, each with its kind and its height
# above the registers: leaves (nets at registers or macros, gated behind a clock gate) and trunks.
proc tree_nets {net gated} {
    set nets {}
    set leaf 0
    set height 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set below [tree_nets [[$inst findITerm Y] getNet] $gated]
        } elseif {[string match ICG* $master]} {
            set below [tree_nets [[$inst findITerm GCLK] getNet] 1]
        } else {
            set leaf 1
            continue
        }
        set height [expr {max($height, [lindex $below end 2] + 1)}]
        lappend nets {*}$below
    }
    lappend nets [list $net [expr {$leaf ? ($gated ? "gated" : "leaf") : "trunk"}] $height]
    return $nets
}

proc driver_inst {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

proc driver_location {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [[$pin getInst] getLocation]
        }
    }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        return [list [$box xMin] [$box yMin]]
    }
}
