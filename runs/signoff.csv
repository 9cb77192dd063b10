name,figure,value
cuc,bench_cycles,164978
cuc,bench_prb_rate_mps,939.4
cuc,cell_area_um2,14556.2
cuc,core_area_um2,51859.7
cuc,die_area_um2,53888.1
cuc,excepted_endpoints,7548
cuc,exceptions,18
cuc,hold_slack_ns,0.007341
cuc,max_delays_ns,13.5173
cuc,period_ns,1.01725
cuc,power_mw,161.659
cuc,setup_slack_ns,0.028981
cuc,synth_cells,75512
cuc,timed_endpoints,85606
cuc,wire_length_um,989324
