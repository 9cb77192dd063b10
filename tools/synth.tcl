# Synthesis of one block from the make include's variables

set_thread_count $env(THREADS)

foreach lib $env(LIB_FILES) {
    read_liberty $lib
}
set_dont_use $env(DONT_USE_CELLS)

# Registers stay as written so that sign-off can pair them with the RTL, and each keeps its own
# polarity so that the equivalence check needs no inversion map.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

read_verilog -top $env(DESIGN_TOP) {*}$env(RTL_FILES)
link_design $env(DESIGN_TOP)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# The stages guide the equivalence check of the netlist.
file delete -force $env(SYNTH_STAGES)
synthesize -effort medium -stages $env(SYNTH_STAGES)
report_results
report_cell_usage -flat

write_verilog -noattr $env(SYNTH_NETLIST)
