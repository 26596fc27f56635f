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
blonde_cfm-base,cell_area_um2,800127
blonde_cfm-base,core_area_um2,3.7425e+06
blonde_cfm-base,die_area_um2,3.82926e+06
blonde_cfm-base,excepted_endpoints,580
blonde_cfm-base,exceptions,28
blonde_cfm-base,hold_slack_ns,0.034918
blonde_cfm-base,max_delays_ns,28.695
blonde_cfm-base,period_ns,8.695
blonde_cfm-base,power_mw,94.7166
blonde_cfm-base,setup_slack_ns,0.088244
blonde_cfm-base,synth_cells,34240
blonde_cfm-base,timed_endpoints,23686
blonde_cfm-base,wire_length_um,3.28497e+06
