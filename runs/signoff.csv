name,figure,value
slss,bench_lag_cycles,17
slss,bench_window_end_ns,1.55994e+06
slss,bench_window_start_ns,13025
slss,cell_area_um2,1.58914e+06
slss,core_area_um2,6.75055e+06
slss,die_area_um2,6.86317e+06
slss,excepted_endpoints,182
slss,exceptions,9
slss,hold_slack_ns,0.071169
slss,max_delays_ns,13.0208
slss,period_ns,13.0208
slss,power_mw,194.222
slss,setup_slack_ns,0.043422
slss,synth_cells,103332
slss,timed_endpoints,138072
slss,wire_length_um,6.62957e+06
