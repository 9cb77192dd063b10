# Netlist for the equivalence check: the placed design without its scan outputs

read_db $::env(IN_DB)

set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match "$::env(SCAN_OUT)\\\[*" [$port getName]]} {
        $port disconnect
        odb::dbBTerm_destroy $port
    }
}

write_verilog $::env(NETLIST)
