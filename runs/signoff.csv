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
blonde_cfm-base,cell_area_um2,787876
blonde_cfm-base,core_area_um2,3.74176e+06
blonde_cfm-base,die_area_um2,3.82852e+06
blonde_cfm-base,excepted_endpoints,582
blonde_cfm-base,exceptions,28
blonde_cfm-base,hold_slack_ns,0.065827
blonde_cfm-base,max_delays_ns,28.695
blonde_cfm-base,period_ns,8.695
blonde_cfm-base,power_mw,89.1075
blonde_cfm-base,setup_slack_ns,0.227521
blonde_cfm-base,synth_cells,34194
blonde_cfm-base,timed_endpoints,23971
blonde_cfm-base,wire_length_um,3.29872e+06
blonde_cfm-eco1,bench_latency_cycles,14
blonde_cfm-eco1,bench_stripe_cycles,1872
blonde_cfm-eco1,cell_area_um2,787876
blonde_cfm-eco1,core_area_um2,3.74176e+06
blonde_cfm-eco1,die_area_um2,3.82852e+06
blonde_cfm-eco1,excepted_endpoints,598
blonde_cfm-eco1,exceptions,28
blonde_cfm-eco1,frozen_cells_added,0
blonde_cfm-eco1,frozen_cells_moved,0
blonde_cfm-eco1,frozen_cells_removed,0
blonde_cfm-eco1,frozen_cells_resized,0
blonde_cfm-eco1,hold_slack_ns,0.064025
blonde_cfm-eco1,max_delays_ns,28.695
blonde_cfm-eco1,period_ns,8.695
blonde_cfm-eco1,power_mw,89.2509
blonde_cfm-eco1,setup_slack_ns,0.22802
blonde_cfm-eco1,synth_cells,34446
blonde_cfm-eco1,timed_endpoints,23987
blonde_cfm-eco1,wire_length_um,3.33964e+06
blonde_cfm-eco2,bench_latency_cycles,14
blonde_cfm-eco2,bench_stripe_cycles,1872
blonde_cfm-eco2,cell_area_um2,787876
blonde_cfm-eco2,core_area_um2,3.74176e+06
blonde_cfm-eco2,die_area_um2,3.82852e+06
blonde_cfm-eco2,excepted_endpoints,606
blonde_cfm-eco2,exceptions,36
blonde_cfm-eco2,frozen_cells_added,0
blonde_cfm-eco2,frozen_cells_moved,0
blonde_cfm-eco2,frozen_cells_removed,0
blonde_cfm-eco2,frozen_cells_resized,0
blonde_cfm-eco2,hold_slack_ns,0.062611
blonde_cfm-eco2,max_delays_ns,28.695
blonde_cfm-eco2,period_ns,8.695
blonde_cfm-eco2,power_mw,89.2819
blonde_cfm-eco2,setup_slack_ns,0.197819
blonde_cfm-eco2,synth_cells,34465
blonde_cfm-eco2,timed_endpoints,23999
blonde_cfm-eco2,wire_length_um,3.35733e+06
