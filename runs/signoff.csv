name,figure,value
newburgh,bench_cycles_per_sample,2
newburgh,bench_full_load_from_ns,39525
newburgh,bench_full_load_to_ns,52480
newburgh,bench_idle_from_ns,28885
newburgh,bench_idle_to_ns,48885
newburgh,bench_quarter_from_ns,65125
newburgh,bench_quarter_to_ns,116420
newburgh,cell_area_um2,716808
newburgh,core_area_um2,7.49817e+06
newburgh,die_area_um2,1.19716e+07
newburgh,excepted_endpoints,6089
newburgh,exceptions,22
newburgh,hold_slack_ns,0.048879
newburgh,max_delays_ns,10
newburgh,period_ns,10
newburgh,power_mw,69.3855
newburgh,setup_slack_ns,0.409289
newburgh,synth_cells,42620
newburgh,timed_endpoints,35380
newburgh,wire_length_um,3.49492e+06
