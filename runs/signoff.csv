name,figure,value
blonde_cfm,bench_latency_cycles,14
blonde_cfm,bench_stripe_cycles,1872
blonde_cfm,cell_area_um2,791115
blonde_cfm,core_area_um2,3.7425e+06
blonde_cfm,die_area_um2,3.82926e+06
blonde_cfm,excepted_endpoints,580
blonde_cfm,exceptions,28
blonde_cfm,hold_slack_ns,0.041116
blonde_cfm,max_delays_ns,28.695
blonde_cfm,period_ns,8.695
blonde_cfm,power_mw,91.3523
blonde_cfm,setup_slack_ns,0.059176
blonde_cfm,synth_cells,34240
blonde_cfm,timed_endpoints,23686
blonde_cfm,wire_length_um,3.28304e+06
blonde_cfm-base,bench_latency_cycles,14
blonde_cfm-base,bench_stripe_cycles,1872
blonde_cfm-base,cell_area_um2,799833
blonde_cfm-base,core_area_um2,3.7425e+06
blonde_cfm-base,die_area_um2,3.82926e+06
blonde_cfm-base,excepted_endpoints,580
blonde_cfm-base,exceptions,28
blonde_cfm-base,hold_slack_ns,0.026607
blonde_cfm-base,max_delays_ns,28.695
blonde_cfm-base,period_ns,8.695
blonde_cfm-base,power_mw,94.7019
blonde_cfm-base,setup_slack_ns,0.088243
blonde_cfm-base,synth_cells,34240
blonde_cfm-base,timed_endpoints,23686
blonde_cfm-base,wire_length_um,3.28493e+06
blonde_cfm-eco1,bench_latency_cycles,14
blonde_cfm-eco1,bench_stripe_cycles,1872
blonde_cfm-eco1,cell_area_um2,803229
blonde_cfm-eco1,core_area_um2,3.7425e+06
blonde_cfm-eco1,die_area_um2,3.82926e+06
blonde_cfm-eco1,eco_cells_added_or_moved,298
blonde_cfm-eco1,excepted_endpoints,596
blonde_cfm-eco1,exceptions,28
blonde_cfm-eco1,hold_slack_ns,0.030077
blonde_cfm-eco1,max_delays_ns,28.695
blonde_cfm-eco1,period_ns,8.695
blonde_cfm-eco1,power_mw,94.9033
blonde_cfm-eco1,setup_slack_ns,0.081626
blonde_cfm-eco1,synth_cells,34422
blonde_cfm-eco1,timed_endpoints,23750
blonde_cfm-eco1,wire_length_um,3.33184e+06
blonde_cfm-eco2,bench_latency_cycles,14
blonde_cfm-eco2,bench_stripe_cycles,1872
blonde_cfm-eco2,cell_area_um2,804171
blonde_cfm-eco2,core_area_um2,3.7425e+06
blonde_cfm-eco2,die_area_um2,3.82926e+06
blonde_cfm-eco2,eco_cells_added_or_moved,55
blonde_cfm-eco2,excepted_endpoints,604
blonde_cfm-eco2,exceptions,36
blonde_cfm-eco2,hold_slack_ns,0.030198
blonde_cfm-eco2,max_delays_ns,28.695
blonde_cfm-eco2,period_ns,8.695
blonde_cfm-eco2,power_mw,94.9624
blonde_cfm-eco2,setup_slack_ns,0.081707
blonde_cfm-eco2,synth_cells,34498
blonde_cfm-eco2,timed_endpoints,23802
blonde_cfm-eco2,wire_length_um,3.33621e+06
