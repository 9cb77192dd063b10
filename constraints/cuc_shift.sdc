# cuc scan shift mode: times in ps, loads in fF

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Shift holds scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the tester drives the resets.
set_case_analysis 1 [get_ports test_mode]

# outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical Liberty view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# The tester drives every input and samples every output with 3 ns of the 10 ns shift period.
# Chains 0 to 6 hold the core flops and chain 7 the fabric flops.
set core_inputs [get_ports {cp_tvalid cp_tdata[*] up_tvalid up_tdata[*] up_tuser[*] up_tlast sm_credit
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {cp_tready up_tready sm_valid sm_data[*] sm_bank[*] sm_row[*] sm_beam[*] sm_re_beam[*]
    sm_init scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[7]}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq scan_out[7]}]

# core clock ports
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# fabric clock ports
set_input_delay {*}$fab_outside -max 3000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 3000 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# With the synchronizers bypassed the resets reach the logic directly, still asynchronous to both
# clocks. The zero input delay only gives their paths a clock.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fab_outside 0 [get_ports fab_rst_n]
# Reset changes settle within one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# The resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# The clocks stay asynchronous in shift.
# Core to fabric: bounded by one fabric period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Core to fabric: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Fabric to core: bounded by one core period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Fabric to core: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
