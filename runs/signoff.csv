name,figure,value
tdcp-base,bench_solve_cycles,433
tdcp-base,cell_area_um2,1.43462e+06
tdcp-base,core_area_um2,5.28306e+06
tdcp-base,die_area_um2,5.44161e+06
tdcp-base,excepted_endpoints,4446
tdcp-base,exceptions,13
tdcp-base,hold_slack_ns,0.129792
tdcp-base,max_delays_ns,67.777
tdcp-base,period_ns,9.259
tdcp-base,power_mw,277.782
tdcp-base,setup_slack_ns,0.770668
tdcp-base,synth_cells,110737
tdcp-base,timed_endpoints,122877
tdcp-base,wire_length_um,6.91565e+06
tdcp-final,bench_solve_cycles,528
tdcp-final,cell_area_um2,1.49591e+06
tdcp-final,core_area_um2,5.28306e+06
tdcp-final,die_area_um2,5.44161e+06
tdcp-final,excepted_endpoints,4443
tdcp-final,exceptions,13
tdcp-final,hold_slack_ns,0.136
tdcp-final,max_delays_ns,67.777
tdcp-final,period_ns,9.259
tdcp-final,power_mw,288.083
tdcp-final,setup_slack_ns,0.52473
tdcp-final,synth_cells,113213
tdcp-final,timed_endpoints,127531
tdcp-final,wire_length_um,6.9324e+06
