name,figure,value
dfa,bench_pass_cycles,4096
dfa,bench_sweep_cycles,15000
dfa,cell_area_um2,1.58005e+06
dfa,core_area_um2,3.76471e+06
dfa,die_area_um2,3.83283e+06
dfa,excepted_endpoints,464
dfa,exceptions,12
dfa,hold_slack_ns,0.100135
dfa,max_delays_ns,8
dfa,period_ns,8.695
dfa,power_mw,73.1215
dfa,setup_slack_ns,0.036207
dfa,synth_cells,152402
dfa,timed_endpoints,78928
dfa,wire_length_um,6.34784e+06
dfa_eco,bench_pass_cycles,4096
dfa_eco,bench_sweep_cycles,15000
dfa_eco,cell_area_um2,1.59866e+06
dfa_eco,core_area_um2,3.76471e+06
dfa_eco,die_area_um2,3.83283e+06
dfa_eco,excepted_endpoints,464
dfa_eco,exceptions,12
dfa_eco,hold_slack_ns,0.086438
dfa_eco,max_delays_ns,8
dfa_eco,period_ns,8.695
dfa_eco,power_mw,73.1269
dfa_eco,setup_slack_ns,0.037359
dfa_eco,synth_cells,152402
dfa_eco,timed_endpoints,89254
dfa_eco,wire_length_um,6.35748e+06
