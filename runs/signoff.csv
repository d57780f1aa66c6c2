name,figure,value
tdcp-base,bench_solve_cycles,398
tdcp-base,cell_area_um2,1.43977e+06
tdcp-base,core_area_um2,5.28306e+06
tdcp-base,die_area_um2,5.44161e+06
tdcp-base,excepted_endpoints,4322
tdcp-base,exceptions,15
tdcp-base,hold_slack_ns,0.136163
tdcp-base,max_delays_ns,67.777
tdcp-base,period_ns,9.259
tdcp-base,power_mw,279.825
tdcp-base,setup_slack_ns,0.591085
tdcp-base,synth_cells,109891
tdcp-base,timed_endpoints,122503
tdcp-base,wire_length_um,7.21541e+06
tdcp-final,bench_solve_cycles,489
tdcp-final,cell_area_um2,1.46847e+06
tdcp-final,core_area_um2,5.28306e+06
tdcp-final,die_area_um2,5.44161e+06
tdcp-final,excepted_endpoints,4320
tdcp-final,exceptions,15
tdcp-final,hold_slack_ns,0.137738
tdcp-final,max_delays_ns,67.777
tdcp-final,period_ns,9.259
tdcp-final,power_mw,285.46
tdcp-final,setup_slack_ns,0.426425
tdcp-final,synth_cells,112592
tdcp-final,timed_endpoints,127156
tdcp-final,wire_length_um,7.4235e+06
