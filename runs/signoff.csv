name,figure,value
l2pc_bank,cell_area_um2,4293.42
l2pc_bank,core_area_um2,17962.6
l2pc_bank,die_area_um2,18559.8
l2pc_bank,excepted_endpoints,0
l2pc_bank,exceptions,2
l2pc_bank,hold_slack_ns,0.009853
l2pc_bank,period_ns,1
l2pc_bank,power_mw,37.5697
l2pc_bank,setup_slack_ns,0.016938
l2pc_bank,synth_cells,25822
l2pc_bank,timed_endpoints,18440
l2pc_bank,wire_length_um,373982
l2pc_top,bench_fill_cycles,128
l2pc_top,bench_lookup_latency_bank0,11
l2pc_top,bench_lookup_latency_bank1,11
l2pc_top,bench_lookup_latency_bank2,11
l2pc_top,bench_lookup_latency_bank3,11
l2pc_top,bench_lookup_latency_bank4,11
l2pc_top,bench_lookup_latency_bank5,11
l2pc_top,bench_lookup_latency_bank6,11
l2pc_top,bench_lookup_latency_bank7,11
l2pc_top,bench_lookup_per_cycle,1
l2pc_top,cell_area_um2,5719.73
l2pc_top,core_area_um2,191135
l2pc_top,die_area_um2,193035
l2pc_top,excepted_endpoints,280
l2pc_top,exceptions,10
l2pc_top,hold_slack_ns,0.003806
l2pc_top,max_delays_ns,13.5
l2pc_top,period_ns,1
l2pc_top,power_mw,292.598
l2pc_top,setup_slack_ns,0.015245
l2pc_top,synth_cells,25565
l2pc_top,timed_endpoints,40066
l2pc_top,wire_length_um,798414
