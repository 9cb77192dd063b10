name,figure,value
cuc,bench_cycles,164978
cuc,bench_prb_rate_mps,939.4
cuc,cell_area_um2,14251.7
cuc,core_area_um2,51859.7
cuc,die_area_um2,53888.1
cuc,excepted_endpoints,7548
cuc,exceptions,18
cuc,hold_slack_ns,0.016929
cuc,max_delays_ns,13.5173
cuc,period_ns,1.01725
cuc,power_mw,114.099
cuc,setup_slack_ns,0.036775
cuc,synth_cells,75515
cuc,timed_endpoints,85642
cuc,wire_length_um,980136
cuc_eco,bench_cycles,164978
cuc_eco,bench_prb_rate_mps,939.4
cuc_eco,cell_area_um2,14279.3
cuc_eco,core_area_um2,51859.7
cuc_eco,die_area_um2,53888.1
cuc_eco,eco_cells,380
cuc_eco,excepted_endpoints,7552
cuc_eco,exceptions,18
cuc_eco,hold_slack_ns,0.016924
cuc_eco,max_delays_ns,13.5173
cuc_eco,period_ns,1.01725
cuc_eco,power_mw,114.103
cuc_eco,setup_slack_ns,0.036206
cuc_eco,synth_cells,75530
cuc_eco,timed_endpoints,85654
cuc_eco,wire_length_um,983096
