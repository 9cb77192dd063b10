# Clock and place of a scan flop

# The port whose clock reaches a clock pin, through buffers, inverters and clock gates.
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

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
