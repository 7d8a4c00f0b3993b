name,figure,value
bing_olivine,bench_cycles_per_symbol,32
bing_olivine,bench_workload_end_ns,212304
bing_olivine,bench_workload_start_ns,71262.9
bing_olivine,cell_area_um2,1.1471e+06
bing_olivine,core_area_um2,4.68553e+06
bing_olivine,die_area_um2,4.80662e+06
bing_olivine,excepted_endpoints,15830
bing_olivine,exceptions,8
bing_olivine,hold_slack_ns,0.146805
bing_olivine,max_delays_ns,7.352
bing_olivine,outline_ratio,4
bing_olivine,period_ns,7.352
bing_olivine,power_mw,195.773
bing_olivine,setup_slack_ns,0.330648
bing_olivine,synth_cells,52131
bing_olivine,timed_endpoints,123087
bing_olivine,wire_length_um,4.88639e+06
bing_olivine_eco1,bench_cycles_per_symbol,32
bing_olivine_eco1,bench_workload_end_ns,212304
bing_olivine_eco1,bench_workload_start_ns,71262.9
bing_olivine_eco1,cell_area_um2,1.19803e+06
bing_olivine_eco1,core_area_um2,4.68553e+06
bing_olivine_eco1,die_area_um2,4.80662e+06
bing_olivine_eco1,excepted_endpoints,18728
bing_olivine_eco1,exceptions,8
bing_olivine_eco1,hold_slack_ns,0.162331
bing_olivine_eco1,max_delays_ns,7.352
bing_olivine_eco1,outline_ratio,4
bing_olivine_eco1,period_ns,7.352
bing_olivine_eco1,power_mw,223.537
bing_olivine_eco1,setup_slack_ns,0.131844
bing_olivine_eco1,synth_cells,59642
bing_olivine_eco1,timed_endpoints,118019
bing_olivine_eco1,wire_length_um,4.6947e+06
