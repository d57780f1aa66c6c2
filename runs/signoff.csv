name,figure,value
tdcp-base,bench_solve_cycles,438
tdcp-base,cell_area_um2,1.48356e+06
tdcp-base,core_area_um2,5.28306e+06
tdcp-base,die_area_um2,5.44161e+06
tdcp-base,excepted_endpoints,4446
tdcp-base,exceptions,13
tdcp-base,hold_slack_ns,0.086661
tdcp-base,max_delays_ns,67.777
tdcp-base,period_ns,9.259
tdcp-base,power_mw,286.258
tdcp-base,setup_slack_ns,0.213923
tdcp-base,synth_cells,113861
tdcp-base,timed_endpoints,124607
tdcp-base,wire_length_um,7.37118e+06
tdcp-final,bench_solve_cycles,533
tdcp-final,cell_area_um2,1.50443e+06
tdcp-final,core_area_um2,5.28306e+06
tdcp-final,die_area_um2,5.44161e+06
tdcp-final,excepted_endpoints,4446
tdcp-final,exceptions,13
tdcp-final,hold_slack_ns,0.131464
tdcp-final,max_delays_ns,67.777
tdcp-final,period_ns,9.259
tdcp-final,power_mw,285.971
tdcp-final,setup_slack_ns,0.624056
tdcp-final,synth_cells,115971
tdcp-final,timed_endpoints,129453
tdcp-final,wire_length_um,7.30566e+06
