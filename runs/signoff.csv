name,figure,value
drd_port,bench_drain_beats_per_cycle,1
drd_port,bench_lowest_resolving_entries,5
drd_port,bench_sustained_bits_per_cycle,10
drd_port,cell_area_um2,372872
drd_port,core_area_um2,861495
drd_port,die_area_um2,882058
drd_port,excepted_endpoints,390
drd_port,exceptions,7
drd_port,hold_slack_ns,0.090592
drd_port,max_delays_ns,4
drd_port,period_ns,8.037
drd_port,power_mw,20.1355
drd_port,setup_slack_ns,0.448903
drd_port,synth_cells,20981
drd_port,timed_endpoints,11045
drd_port,wire_length_um,1.33209e+06
