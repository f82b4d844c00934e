name,figure,value
l2pc_bank,bench_fill_cycles,128
l2pc_bank,bench_lookup_latency_bank0,11
l2pc_bank,bench_lookup_latency_bank1,11
l2pc_bank,bench_lookup_latency_bank2,11
l2pc_bank,bench_lookup_latency_bank3,11
l2pc_bank,bench_lookup_latency_bank4,11
l2pc_bank,bench_lookup_latency_bank5,11
l2pc_bank,bench_lookup_latency_bank6,11
l2pc_bank,bench_lookup_latency_bank7,11
l2pc_bank,bench_lookup_per_cycle,1
l2pc_bank,cell_area_um2,4201.39
l2pc_bank,core_area_um2,17962.6
l2pc_bank,die_area_um2,18559.8
l2pc_bank,excepted_endpoints,0
l2pc_bank,exceptions,2
l2pc_bank,hold_slack_ns,0.009419
l2pc_bank,period_ns,1
l2pc_bank,power_mw,35.7244
l2pc_bank,setup_slack_ns,0.010588
l2pc_bank,synth_cells,24877
l2pc_bank,timed_endpoints,18002
l2pc_bank,wire_length_um,376943
