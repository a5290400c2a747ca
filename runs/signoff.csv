name,figure,value
newburgh,bench_cycles_per_sample,2
newburgh,bench_full_load_from_ns,39525
newburgh,bench_full_load_to_ns,52460
newburgh,bench_idle_from_ns,28865
newburgh,bench_idle_to_ns,48865
newburgh,bench_quarter_from_ns,65125
newburgh,bench_quarter_to_ns,116400
newburgh,cell_area_um2,726156
newburgh,core_area_um2,7.49817e+06
newburgh,die_area_um2,1.19716e+07
newburgh,excepted_endpoints,6041
newburgh,exceptions,22
newburgh,hold_slack_ns,0.047949
newburgh,max_delays_ns,10
newburgh,period_ns,10
newburgh,power_mw,68.9858
newburgh,setup_slack_ns,0.149978
newburgh,synth_cells,42721
newburgh,timed_endpoints,35318
newburgh,wire_length_um,3.5989e+06
newburgh_eco,bench_cycles_per_sample,2
newburgh_eco,bench_full_load_from_ns,39525
newburgh_eco,bench_full_load_to_ns,52480
newburgh_eco,bench_idle_from_ns,28885
newburgh_eco,bench_idle_to_ns,48885
newburgh_eco,bench_quarter_from_ns,65125
newburgh_eco,bench_quarter_to_ns,116420
newburgh_eco,cell_area_um2,725606
newburgh_eco,core_area_um2,7.49817e+06
newburgh_eco,die_area_um2,1.19716e+07
newburgh_eco,excepted_endpoints,6100
newburgh_eco,exceptions,22
newburgh_eco,hold_slack_ns,0.025588
newburgh_eco,max_delays_ns,10
newburgh_eco,period_ns,10
newburgh_eco,power_mw,69.4211
newburgh_eco,setup_slack_ns,0.360912
newburgh_eco,synth_cells,42608
newburgh_eco,timed_endpoints,35412
newburgh_eco,wire_length_um,3.53497e+06
newburgh_eco13,bench_cycles_per_sample,2
newburgh_eco13,bench_full_load_from_ns,39525
newburgh_eco13,bench_full_load_to_ns,52480
newburgh_eco13,bench_idle_from_ns,28885
newburgh_eco13,bench_idle_to_ns,48885
newburgh_eco13,bench_quarter_from_ns,65125
newburgh_eco13,bench_quarter_to_ns,116420
newburgh_eco13,cell_area_um2,725606
newburgh_eco13,core_area_um2,7.49817e+06
newburgh_eco13,die_area_um2,1.19716e+07
newburgh_eco13,excepted_endpoints,6100
newburgh_eco13,exceptions,22
newburgh_eco13,hold_slack_ns,0.049746
newburgh_eco13,max_delays_ns,10
newburgh_eco13,period_ns,10
newburgh_eco13,power_mw,69.4084
newburgh_eco13,setup_slack_ns,0.366421
newburgh_eco13,synth_cells,42754
newburgh_eco13,timed_endpoints,35412
newburgh_eco13,wire_length_um,3.53614e+06
