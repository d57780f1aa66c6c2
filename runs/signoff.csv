name,figure,value
tdcp-base,bench_solve_cycles,312
tdcp-base,cell_area_um2,1.42225e+06
tdcp-base,core_area_um2,5.28306e+06
tdcp-base,die_area_um2,5.44161e+06
tdcp-base,excepted_endpoints,2626
tdcp-base,exceptions,15
tdcp-base,hold_slack_ns,0.120163
tdcp-base,max_delays_ns,67.777
tdcp-base,period_ns,9.259
tdcp-base,power_mw,294.469
tdcp-base,setup_slack_ns,0.788233
tdcp-base,synth_cells,105891
tdcp-base,timed_endpoints,119575
tdcp-base,wire_length_um,6.68197e+06
tdcp-final,bench_solve_cycles,373
tdcp-final,cell_area_um2,1.45423e+06
tdcp-final,core_area_um2,5.28306e+06
tdcp-final,die_area_um2,5.44161e+06
tdcp-final,excepted_endpoints,2626
tdcp-final,exceptions,15
tdcp-final,hold_slack_ns,0.134125
tdcp-final,max_delays_ns,67.777
tdcp-final,period_ns,9.259
tdcp-final,power_mw,301.174
tdcp-final,setup_slack_ns,0.576039
tdcp-final,synth_cells,108822
tdcp-final,timed_endpoints,124631
tdcp-final,wire_length_um,6.59085e+06
