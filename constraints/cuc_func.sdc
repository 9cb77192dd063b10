# cuc functional mode: times in ps, loads in fF

# core clock
create_clock -name core_clk -period 1017.25 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Scan is off in use, so shift paths are timed in the shift mode only.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are bypassed only for test.
set_case_analysis 0 [get_ports test_mode]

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

# west: C-plane and U-plane from the fronthaul parser
set west_inputs [get_ports {cp_tvalid cp_tdata[*] up_tvalid up_tdata[*] up_tuser[*] up_tlast}]
set west_outputs [get_ports {cp_tready up_tready}]
set_input_delay {*}$core_outside -max 460 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 510 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# east: symbol memory write port and credit return
set east_inputs [get_ports sm_credit]
set east_outputs [get_ports {sm_valid sm_data[*] sm_bank[*] sm_row[*] sm_beam[*] sm_re_beam[*] sm_init}]
set_input_delay {*}$core_outside -max 410 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 510 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# south: AHB-Lite slave and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}$fab_outside -max 1100 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1100 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Chains 0 to 6 hold the core flops and chain 7 the fabric flops. Their ports get half a period,
# as they are only exercised in shift, where they are timed at 10 ns.
set_input_delay {*}$core_outside -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fab_outside -max 1250 [get_ports {scan_in[7]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_outside -max 1250 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[7]}]

# Both resets are asynchronous at the port and pass a two-flop synchronizer in their own domain.
# The zero input delay only gives the synchronizer its clock.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fab_outside 0 [get_ports fab_rst_n]
# Core reset release reaches its synchronizer within one core period.
set_max_delay 1017.25 -ignore_clock_latency -from [get_ports core_rst_n]
# The core reset has no hold relation to the clock it is synchronized to.
set_false_path -hold -from [get_ports core_rst_n]
# Fabric reset release reaches its synchronizer within one fabric period.
set_max_delay 2500 -ignore_clock_latency -from [get_ports fab_rst_n]
# The fabric reset has no hold relation to the clock it is synchronized to.
set_false_path -hold -from [get_ports fab_rst_n]

# The clocks are asynchronous. Every crossing is a synchronizer or a handshake with held data.
# Core to fabric: bounded by one fabric period.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Core to fabric: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Fabric to core: bounded by one core period.
set_max_delay 1017.25 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Fabric to core: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
