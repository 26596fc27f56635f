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
blonde_cfm-base,cell_area_um2,765083
blonde_cfm-base,core_area_um2,3.7425e+06
blonde_cfm-base,die_area_um2,3.82926e+06
blonde_cfm-base,excepted_endpoints,580
blonde_cfm-base,exceptions,28
blonde_cfm-base,hold_slack_ns,0.067191
blonde_cfm-base,max_delays_ns,28.695
blonde_cfm-base,period_ns,8.695
blonde_cfm-base,power_mw,88.8645
blonde_cfm-base,setup_slack_ns,0.09713
blonde_cfm-base,synth_cells,34240
blonde_cfm-base,timed_endpoints,23704
blonde_cfm-base,wire_length_um,3.17912e+06
blonde_cfm-eco1,bench_latency_cycles,14
blonde_cfm-eco1,bench_stripe_cycles,1872
blonde_cfm-eco1,cell_area_um2,768516
blonde_cfm-eco1,core_area_um2,3.7425e+06
blonde_cfm-eco1,die_area_um2,3.82926e+06
blonde_cfm-eco1,eco_added_or_moved_pct,0.755138
blonde_cfm-eco1,excepted_endpoints,596
blonde_cfm-eco1,exceptions,28
blonde_cfm-eco1,hold_slack_ns,0.068993
blonde_cfm-eco1,max_delays_ns,28.695
blonde_cfm-eco1,period_ns,8.695
blonde_cfm-eco1,power_mw,89.0611
blonde_cfm-eco1,setup_slack_ns,0.077756
blonde_cfm-eco1,synth_cells,34422
blonde_cfm-eco1,timed_endpoints,23768
blonde_cfm-eco1,wire_length_um,3.22886e+06
blonde_cfm-eco2,bench_latency_cycles,14
blonde_cfm-eco2,bench_stripe_cycles,1872
blonde_cfm-eco2,cell_area_um2,769554
blonde_cfm-eco2,core_area_um2,3.7425e+06
blonde_cfm-eco2,die_area_um2,3.82926e+06
blonde_cfm-eco2,eco_added_or_moved_pct,0.143389
blonde_cfm-eco2,excepted_endpoints,604
blonde_cfm-eco2,exceptions,36
blonde_cfm-eco2,hold_slack_ns,0.069065
blonde_cfm-eco2,max_delays_ns,28.695
blonde_cfm-eco2,period_ns,8.695
blonde_cfm-eco2,power_mw,89.1122
blonde_cfm-eco2,setup_slack_ns,0.099066
blonde_cfm-eco2,synth_cells,34498
blonde_cfm-eco2,timed_endpoints,23820
blonde_cfm-eco2,wire_length_um,3.23155e+06
