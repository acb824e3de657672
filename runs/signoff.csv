name,figure,value
dpll_array,bench_latency_cycles,15
dpll_array,bench_update_interval_cycles,8
dpll_array,cell_area_um2,958727
dpll_array,core_area_um2,2.50692e+06
dpll_array,die_area_um2,2.65558e+06
dpll_array,excepted_endpoints,184
dpll_array,exceptions,13
dpll_array,hold_slack_ns,0.019659
dpll_array,max_delays_ns,28.695
dpll_array,period_ns,8.695
dpll_array,power_mw,48.6678
dpll_array,setup_slack_ns,0.02175
dpll_array,synth_cells,55218
dpll_array,timed_endpoints,35147
dpll_array,wire_length_um,3.441e+06
