name,figure,value
cuc,bench_cycles,164978
cuc,bench_prb_rate_mps,939.4
cuc,cell_area_um2,14520.2
cuc,core_area_um2,51859.7
cuc,die_area_um2,53888.1
cuc,excepted_endpoints,7556
cuc,exceptions,18
cuc,hold_slack_ns,0.014914
cuc,max_delays_ns,13.5173
cuc,period_ns,1.01725
cuc,power_mw,114.57
cuc,setup_slack_ns,0.02877
cuc,synth_cells,76560
cuc,timed_endpoints,85744
cuc,wire_length_um,1.00933e+06
cuc_eco,bench_cycles,164978
cuc_eco,bench_prb_rate_mps,939.4
cuc_eco,cell_area_um2,14545.9
cuc_eco,core_area_um2,51859.7
cuc_eco,die_area_um2,53888.1
cuc_eco,eco_cells,392
cuc_eco,excepted_endpoints,7560
cuc_eco,exceptions,18
cuc_eco,hold_slack_ns,0.014914
cuc_eco,max_delays_ns,13.5173
cuc_eco,period_ns,1.01725
cuc_eco,power_mw,114.571
cuc_eco,setup_slack_ns,0.029568
cuc_eco,synth_cells,76412
cuc_eco,timed_endpoints,85756
cuc_eco,wire_length_um,1.01182e+06
