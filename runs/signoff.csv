name,figure,value
dpll_array,bench_latency_cycles,15
dpll_array,bench_update_interval_cycles,8
dpll_array,cell_area_um2,988730
dpll_array,core_area_um2,2.50692e+06
dpll_array,die_area_um2,2.65558e+06
dpll_array,excepted_endpoints,186
dpll_array,exceptions,13
dpll_array,hold_slack_ns,0.030767
dpll_array,max_delays_ns,28.695
dpll_array,period_ns,8.695
dpll_array,power_mw,50.8371
dpll_array,setup_slack_ns,0.049466
dpll_array,synth_cells,91835
dpll_array,timed_endpoints,34965
dpll_array,wire_length_um,3.45373e+06
dpll_array_eco,bench_latency_cycles,15
dpll_array_eco,bench_update_interval_cycles,8
dpll_array_eco,cell_area_um2,969514
dpll_array_eco,core_area_um2,2.50692e+06
dpll_array_eco,die_area_um2,2.65558e+06
dpll_array_eco,excepted_endpoints,184
dpll_array_eco,exceptions,13
dpll_array_eco,hold_slack_ns,0.022652
dpll_array_eco,max_delays_ns,28.695
dpll_array_eco,period_ns,8.695
dpll_array_eco,power_mw,48.8455
dpll_array_eco,setup_slack_ns,0.024594
dpll_array_eco,synth_cells,55361
dpll_array_eco,timed_endpoints,35381
dpll_array_eco,wire_length_um,3.62402e+06
