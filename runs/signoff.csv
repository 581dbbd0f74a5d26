name,figure,value
l2c,bench_beats_per_cycle,4
l2c,bench_cycles,4483
l2c,bench_hit_latency_cycles,11
l2c,bench_shared_updates_per_cycle,0.276
l2c,cell_area_um2,14604.1
l2c,core_area_um2,341912
l2c,die_area_um2,341912
l2c,die_aspect,6.00181
l2c,excepted_endpoints,24865
l2c,exceptions,26
l2c,hold_slack_ns,0.000789
l2c,max_delays_ns,11.176
l2c,multicycles,3
l2c,period_ns,1.176
l2c,power_mw,407.334
l2c,setup_slack_ns,0.008639
l2c,synth_cells,46223
l2c,timed_endpoints,61283
l2c,wire_length_um,2.41167e+06
l2c_bank,bench_beats_per_cycle,4
l2c_bank,bench_cycles,4483
l2c_bank,bench_hit_latency_cycles,11
l2c_bank,bench_shared_updates_per_cycle,0.276
l2c_bank,cell_area_um2,7510.06
l2c_bank,core_area_um2,38705.8
l2c_bank,die_area_um2,38705.8
l2c_bank,excepted_endpoints,0
l2c_bank,exceptions,2
l2c_bank,hold_slack_ns,0.00576
l2c_bank,period_ns,1.176
l2c_bank,power_mw,89.0507
l2c_bank,setup_slack_ns,0.069358
l2c_bank,synth_cells,38176
l2c_bank,timed_endpoints,43804
l2c_bank,wire_length_um,604330
l2c_bank_eco,bench_beats_per_cycle,4
l2c_bank_eco,bench_cycles,4483
l2c_bank_eco,bench_hit_latency_cycles,11
l2c_bank_eco,bench_shared_updates_per_cycle,0.276
l2c_bank_eco,cell_area_um2,7533.08
l2c_bank_eco,core_area_um2,38705.8
l2c_bank_eco,die_area_um2,38705.8
l2c_bank_eco,excepted_endpoints,0
l2c_bank_eco,exceptions,2
l2c_bank_eco,hold_slack_ns,0.005288
l2c_bank_eco,period_ns,1.176
l2c_bank_eco,power_mw,89.0814
l2c_bank_eco,setup_slack_ns,-0.424728
l2c_bank_eco,synth_cells,38602
l2c_bank_eco,timed_endpoints,43828
l2c_bank_eco,wire_length_um,610730
l2c_eco,bench_beats_per_cycle,4
l2c_eco,bench_cycles,4483
l2c_eco,bench_hit_latency_cycles,11
l2c_eco,bench_shared_updates_per_cycle,0.276
l2c_eco,cell_area_um2,14604.1
l2c_eco,core_area_um2,341912
l2c_eco,die_area_um2,341912
l2c_eco,die_aspect,6.00181
l2c_eco,excepted_endpoints,24865
l2c_eco,exceptions,26
l2c_eco,hold_slack_ns,0.000789
l2c_eco,max_delays_ns,11.176
l2c_eco,multicycles,3
l2c_eco,period_ns,1.176
l2c_eco,power_mw,407.457
l2c_eco,setup_slack_ns,0.008639
l2c_eco,synth_cells,46223
l2c_eco,timed_endpoints,61283
l2c_eco,wire_length_um,2.41167e+06
