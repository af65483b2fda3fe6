name,figure,value
drd_port,bench_drain_beats_per_cycle,1
drd_port,bench_lowest_resolving_entries,5
drd_port,bench_sustained_bits_per_cycle,10
drd_port,cell_area_um2,372340
drd_port,core_area_um2,956555
drd_port,die_area_um2,978628
drd_port,excepted_endpoints,390
drd_port,exceptions,7
drd_port,hold_slack_ns,0.127761
drd_port,max_delays_ns,4
drd_port,period_ns,8.037
drd_port,power_mw,14.9574
drd_port,setup_slack_ns,1.05863
drd_port,synth_cells,20863
drd_port,timed_endpoints,11063
drd_port,wire_length_um,1.17264e+06
drd_top,bench_drain_beats_per_cycle,1
drd_top,bench_lowest_resolving_entries,5
drd_top,bench_sustained_bits_per_cycle,10
drd_top,cell_area_um2,321940
drd_top,core_area_um2,4.93428e+06
drd_top,die_area_um2,4.9681e+06
drd_top,excepted_endpoints,778
drd_top,exceptions,15
drd_top,hold_slack_ns,0.096999
drd_top,max_delays_ns,12
drd_top,period_ns,8.037
drd_top,power_mw,70.5214
drd_top,setup_slack_ns,0.503097
drd_top,synth_cells,11963
drd_top,timed_endpoints,14292
drd_top,wire_length_um,1.90414e+06
drd_top_eco,bench_drain_beats_per_cycle,1
drd_top_eco,bench_lowest_resolving_entries,5
drd_top_eco,bench_sustained_bits_per_cycle,10
drd_top_eco,cell_area_um2,323509
drd_top_eco,core_area_um2,4.93428e+06
drd_top_eco,die_area_um2,4.9681e+06
drd_top_eco,excepted_endpoints,784
drd_top_eco,exceptions,15
drd_top_eco,hold_slack_ns,0.101071
drd_top_eco,max_delays_ns,12
drd_top_eco,period_ns,8.037
drd_top_eco,power_mw,89.6706
drd_top_eco,setup_slack_ns,0.433198
drd_top_eco,synth_cells,11961
drd_top_eco,timed_endpoints,14289
drd_top_eco,wire_length_um,1.93554e+06
