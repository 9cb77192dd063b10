# Global placement, timing driven

source $::env(FLOW_LIB)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A clock gate that drives a macro clock pin is held at that pin, where the clock tree will put it,
# so that it does not pull the logic of its enable around the die. Detailed placement frees it.
set block [ord::get_db_block]
set held_gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK" && ![$pin isClocked]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set box [$pin getBBox]
        set gate [$driver getInst]
        $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $gate setPlacementStatus FIRM
        incr held_gates
    }
}
puts "macro clock gates held at their pins: $held_gates"
global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [string match ICG* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
    }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
source $::env(FLOW_LIB)/save.tcl
