# Netlist for the equivalence check: the placed design without its scan outputs

read_db $::env(IN_DB)

set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match "$::env(SCAN_OUT)\\\[*" [$port getName]]} {
        # Repair marks every port net dont_touch, which bars the disconnect.
        [$port getNet] setDoNotTouch 0
        $port disconnect
        odb::dbBTerm_destroy $port
    }
}

write_verilog $::env(NETLIST)
