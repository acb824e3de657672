name,figure,value
dpll_array,bench_latency_cycles,15
dpll_array,bench_update_interval_cycles,8
dpll_array,cell_area_um2,962508
dpll_array,core_area_um2,2.50692e+06
dpll_array,die_area_um2,2.65558e+06
dpll_array,excepted_endpoints,184
dpll_array,exceptions,13
dpll_array,hold_slack_ns,0.025518
dpll_array,max_delays_ns,28.695
dpll_array,period_ns,8.695
dpll_array,power_mw,48.5722
dpll_array,setup_slack_ns,0.055799
dpll_array,synth_cells,55218
dpll_array,timed_endpoints,35147
dpll_array,wire_length_um,3.4375e+06
