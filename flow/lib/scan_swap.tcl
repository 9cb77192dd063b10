# Scan flop swap: each plain flop becomes the scan flop of its drive and threshold

source $::env(FLOW_LIB)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# The scan flop has only QN, like the plain one, so the function and the polarity stay.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $::env(FLOP_PATTERN) [$master getName]]} {
        continue
    }
    if {![regexp {^DFFHQN(x[0-9]+)(_.*)$} [$master getName] -> drive suffix]} {
        error "no scan twin for [$master getName]"
    }
    set scan_master [$db findMaster $::env(SCAN_FLOP_PREFIX)$drive$suffix]
    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

# Every register must now be a scan flop.
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match $::env(SCAN_FLOP_PREFIX)* [$master getName]]
        && ![string match ICG* [$master getName]]} {
        puts "not a scan flop: [$inst getName] [$master getName]"
        incr plain
    }
}
if {$plain} {
    error "$plain registers have no scan flop"
}

source $::env(FLOW_LIB)/save.tcl
