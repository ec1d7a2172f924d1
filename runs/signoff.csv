name,figure,value
cps_splitter,bench_cycles,17442
cps_splitter,bench_latency_cycles,6
cps_splitter,bench_peak_rate_permille,1000
cps_splitter,bench_sustained_rate_permille,400
cps_splitter,cell_area_um2,850730
cps_splitter,core_area_um2,2.77952e+06
cps_splitter,die_area_um2,2.91184e+06
cps_splitter,excepted_endpoints,2196
cps_splitter,exceptions,12
cps_splitter,hold_slack_ns,0.027776
cps_splitter,max_delays_ns,47.52
cps_splitter,period_ns,7.52
cps_splitter,power_mw,49.3649
cps_splitter,setup_slack_ns,0.074136
cps_splitter,synth_cells,48101
cps_splitter,timed_endpoints,28149
cps_splitter,wire_length_um,3.37061e+06
cps_splitter-eco,bench_cycles,17442
cps_splitter-eco,bench_latency_cycles,6
cps_splitter-eco,bench_peak_rate_permille,1000
cps_splitter-eco,bench_sustained_rate_permille,400
cps_splitter-eco,cell_area_um2,850730
cps_splitter-eco,core_area_um2,2.77952e+06
cps_splitter-eco,die_area_um2,2.91184e+06
cps_splitter-eco,eco_cells_added_or_moved,0
cps_splitter-eco,excepted_endpoints,2196
cps_splitter-eco,exceptions,12
cps_splitter-eco,hold_slack_ns,0.027795
cps_splitter-eco,max_delays_ns,47.52
cps_splitter-eco,period_ns,7.52
cps_splitter-eco,power_mw,49.3726
cps_splitter-eco,setup_slack_ns,0.023591
cps_splitter-eco,synth_cells,48427
cps_splitter-eco,timed_endpoints,28177
cps_splitter-eco,wire_length_um,3.3871e+06
