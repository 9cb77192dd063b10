# Class, unit and clock of every instance of a routed database

read_db $::env(IN_DB)
set block [ord::get_db_block]
set split_units $::env(CELL_SPLIT_UNITS)

proc plain {name} {
    string map {\\ {}} $name
}

proc master_name {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} name
    return $name
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc output_ports {net} {
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ports $bterm
        }
    }
    return $ports
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# master families
set kind_patterns {
    fill {FILLER* TAP* DECAP* ENDCAP*}
    register {SDF* DFF* ASYNC_DFF* DHL* DLL*}
    gate {ICG*}
    hold {HB*}
    tie {TIE*}
    buffer {BUF* INV* CKINV*}
}
array set kind {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [master_name $inst]
    set found logic
    if {[$master isBlock]} {
        set found macro
    } elseif {[string match CORE_SPACER [$master getType]] || [string match *WELLTAP [$master getType]]
            || [string match ENDCAP* [$master getType]]} {
        set found fill
    } else {
        foreach {family patterns} $kind_patterns {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set found $family
                    break
                }
            }
            if {$found ne "logic"} break
        }
    }
    set kind($inst) $found
}

# Clock tree: walk from the clock ports through buffers, inverters and gates. A net is on the
# tree when the walk reaches it or when the database marks it as a clock net.
set clock_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "CLOCK"} {
        lappend clock_ports $bterm
    }
}
if {$clock_ports eq ""} {
    puts "cell_classes: no clock port found"
    exit 1
}

array set net_clock {}
array set net_level {}
array set net_gate {}
array set sink_clock {}
array set sink_level {}
array set sink_gate {}
array set sink_net {}
array set tree_cell {}
foreach port $clock_ports {
    set clock [$port getName]
    set queue [list [list [$port getNet] 0 -]]
    while {$queue ne ""} {
        lassign [lindex $queue 0] net level gate
        set queue [lrange $queue 1 end]
        if {[info exists net_clock($net)]} continue
        set net_clock($net) $clock
        set net_level($net) $level
        set net_gate($net) $gate
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set family $kind($inst)
            set pin [[$iterm getMTerm] getName]
            if {$family eq "buffer" || ($family eq "gate" && $pin eq "CLK")} {
                set tree_cell($inst) $clock
                set next [output_net $inst]
                if {$next eq "NULL"} continue
                set next_gate [expr {$family eq "gate" ? [plain [$inst getName]] : $gate}]
                lappend queue [list $next [expr {$level + 1}] $next_gate]
                if {$family eq "gate"} {
                    set sink_clock($inst) $clock
                    set sink_level($inst) $level
                    set sink_gate($inst) $gate
                    set sink_net($inst) [$net getName]
                }
            } elseif {$family in {register macro}} {
                set sink_clock($inst) $clock
                set sink_level($inst) $level
                set sink_gate($inst) $gate
                set sink_net($inst) [$net getName]
            }
        }
    }
}

# Clock net of each register, for the leaf test of the scan links
proc clock_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Hold class: follow the chain of delay cells forward to the first other pin, and back to the
# cell or port that feeds it. A chain that reaches an output port is a port path. A chain fed by
# an input port keeps the class of its end and is marked as such in the start column.
proc hold_class {inst} {
    global kind net_clock
    set chain [list $inst]
    set ends {}
    set output_port 0
    set seen [dict create $inst 1]
    for {set index 0} {$index < [llength $chain]} {incr index} {
        set net [output_net [lindex $chain $index]]
        if {$net eq "NULL"} continue
        if {[output_ports $net] ne ""} {
            set output_port 1
        }
        foreach iterm [loads $net] {
            set load [$iterm getInst]
            if {$kind($load) eq "hold"} {
                if {![dict exists $seen $load]} {
                    dict set seen $load 1
                    lappend chain $load
                }
            } else {
                lappend ends $iterm
            }
        }
    }

    # start of the chain
    set start $inst
    while 1 {
        set source [driver [lindex [input_nets $start] 0]]
        if {$source eq "NULL" || [string match *dbBTerm* $source]} break
        set previous [$source getInst]
        if {$kind($previous) ne "hold" || [dict exists $seen $previous]} break
        dict set seen $previous 1
        set start $previous
    }
    if {$source eq "NULL"} {
        return {unknown -}
    }
    set input_port [string match *dbBTerm* $source]
    if {!$input_port && $kind([$source getInst]) eq "buffer"} {
        foreach net [input_nets [$source getInst]] {
            if {[string match *dbBTerm* [driver $net]]} {
                set input_port 1
            }
        }
    }
    set start_mark [expr {$input_port ? "input_port" : "-"}]

    # an end that is an output port's own buffer
    foreach iterm $ends {
        set load [$iterm getInst]
        if {$kind($load) eq "buffer"} {
            set net [output_net $load]
            if {$net ne "NULL" && [output_ports $net] ne ""} {
                set output_port 1
            }
        }
    }
    if {$output_port} {
        return [list port_path $start_mark]
    }
    if {$ends eq ""} {
        return {unknown -}
    }

    # A buffer that also feeds logic is counted at its register or macro pin.
    set classes {}
    foreach iterm $ends {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set family $kind($load)
        if {$family eq "macro"} {
            lappend classes [list 0 macro_input $load]
        } elseif {$family eq "register" && $pin eq "SI"} {
            lappend classes [list 1 scan $load]
        } elseif {$family eq "register" && $pin eq "D"} {
            lappend classes [list 2 functional_d $load]
        } else {
            lappend classes [list 3 logic $load]
        }
    }
    lassign [lindex [lsort -integer -index 0 $classes] 0] rank class capture
    if {$class in {macro_input logic}} {
        return [list $class $start_mark]
    }

    # launching register, back through buffers and inverters
    set launch NULL
    if {!$input_port} {
        set launch [$source getInst]
        set steps 0
        while {$kind($launch) in {buffer hold} && [incr steps] < 50} {
            set source [driver [lindex [input_nets $launch] 0]]
            if {$source eq "NULL" || [string match *dbBTerm* $source]} {
                set launch NULL
                break
            }
            set launch [$source getInst]
        }
    }
    if {$launch eq "NULL" || $kind($launch) ne "register"} {
        if {$class eq "scan"} {
            set class [expr {$input_port ? "scan_from_port" : "scan_other"}]
        }
        return [list $class $start_mark]
    }
    set launch_net [clock_net $launch]
    set capture_net [clock_net $capture]
    if {$class eq "scan"} {
        return [list [expr {$launch_net eq $capture_net ? "scan_same_leaf" : "scan_between_leaves"}] $start_mark]
    }
    if {$launch_net ne "NULL" && $capture_net ne "NULL" && [info exists net_clock($launch_net)]
            && [info exists net_clock($capture_net)] && $net_clock($launch_net) ne $net_clock($capture_net)} {
        return [list synchronizer $start_mark]
    }
    return [list functional_d $start_mark]
}

# Unit from the hierarchy, one level deeper in the split units with generate indices folded. A
# level below that holds a single cell (the clock gate wrappers) stays with its parent.
proc hierarchy {name} {
    set parts [split [plain $name] /]
    if {[llength $parts] < 2 || ![string match u_* [lindex $parts 0]]} {
        return ""
    }
    set unit [lindex $parts 0]
    if {[llength $parts] > 2} {
        regsub -all {\[[0-9]+\]} [lindex $parts 1] {} below
        return [list $unit $unit/$below]
    }
    return [list $unit]
}

array set below_count {}
foreach inst [$block getInsts] {
    set levels [hierarchy [$inst getName]]
    if {[llength $levels] == 2} {
        incr below_count([lindex $levels 1])
    }
}

proc named_unit {name} {
    global split_units below_count
    set levels [hierarchy $name]
    if {[llength $levels] == 2 && [lindex $levels 0] in $split_units && $below_count([lindex $levels 1]) > 1} {
        return [lindex $levels 1]
    }
    return [lindex $levels 0]
}

# A cell with a generated name takes the unit of its first load that has one.
array set unit_of {}
proc unit {inst} {
    global unit_of
    if {[info exists unit_of($inst)]} {
        return $unit_of($inst)
    }
    set found [named_unit [$inst getName]]
    if {$found ne ""} {
        set unit_of($inst) $found
        return $found
    }
    set unit_of($inst) top
    set net [output_net $inst]
    if {$net ne "NULL"} {
        foreach iterm [loads $net] {
            set found [unit [$iterm getInst]]
            if {$found ne "top"} {
                set unit_of($inst) $found
                break
            }
        }
    }
    return $unit_of($inst)
}
interp recursionlimit {} 20000

set repair_patterns {rebuffer* split* wire* max_length* load_slew* hold* net*}
set port_patterns {input* output* port_buffer_*}
set clock_patterns {clkbuf* clkload* macro_clock_buffer_*}

set table [open $::env(CELL_TSV) w]
puts $table [join {instance master class unit hold_class hold_start clock gate clock_net level} \t]
set unknown 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set family $kind($inst)
    set hold -
    set hold_start -
    set class $family
    switch $family {
        fill - macro - register - tie {}
        gate {
            set class clock_gate
        }
        hold {
            set class hold_buffer
            lassign [hold_class $inst] hold hold_start
            if {$hold eq "unknown"} {
                incr unknown
            }
        }
        default {
            set net [output_net $inst]
            set is_clock [expr {[info exists tree_cell($inst)]
                || ($net ne "NULL" && ([$net getSigType] eq "CLOCK" || [info exists net_clock($net)]))}]
            foreach pattern $clock_patterns {
                if {[string match $pattern $name]} {
                    set is_clock 1
                }
            }
            if {$is_clock} {
                set class clock_buffer
            } elseif {$family eq "buffer"} {
                foreach pattern $repair_patterns {
                    if {[string match $pattern $name]} {
                        set class repair_buffer
                    }
                }
                foreach pattern $port_patterns {
                    if {[string match $pattern $name]} {
                        set class port_buffer
                    }
                }
                if {[string match scan_enable_buffer* $name]} {
                    set class scan_enable_buffer
                }
                if {$class eq "buffer"} {
                    set class logic
                }
            }
        }
    }

    set clock -
    set gate -
    set clock_net -
    set level -
    if {[info exists sink_clock($inst)]} {
        set clock $sink_clock($inst)
        set gate $sink_gate($inst)
        set clock_net [plain $sink_net($inst)]
        set level $sink_level($inst)
    } elseif {$class eq "clock_buffer"} {
        set net [output_net $inst]
        if {$net ne "NULL" && [info exists net_clock($net)]} {
            set clock $net_clock($net)
            set clock_net [plain [$net getName]]
            set level $net_level($net)
            set gate $net_gate($net)
        }
    }
    set unit [expr {$family eq "fill" ? "-" : [unit $inst]}]
    puts $table [join [list [plain $name] [[$inst getMaster] getName] $class $unit $hold $hold_start $clock $gate $clock_net $level] \t]
}
close $table

if {$unknown > 0} {
    puts "cell_classes: $unknown hold buffers without a class"
    exit 1
}
puts "cell_classes: [llength [$block getInsts]] instances"
