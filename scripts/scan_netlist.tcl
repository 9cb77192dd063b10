# Placed netlist with its scan chains, for the shift simulation

read_db $::env(IN_DB)
write_verilog $::env(NETLIST)
