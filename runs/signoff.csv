name,figure,value
l2c_bank,bench_beats_per_cycle,4
l2c_bank,bench_cycles,4483
l2c_bank,bench_hit_latency_cycles,11
l2c_bank,bench_shared_updates_per_cycle,0.276
l2c_bank,cell_area_um2,7303.4
l2c_bank,core_area_um2,38705.8
l2c_bank,die_area_um2,38705.8
l2c_bank,excepted_endpoints,0
l2c_bank,exceptions,2
l2c_bank,hold_slack_ns,0.002367
l2c_bank,period_ns,1.176
l2c_bank,power_mw,88.8964
l2c_bank,setup_slack_ns,0.022809
l2c_bank,synth_cells,37297
l2c_bank,timed_endpoints,43604
l2c_bank,wire_length_um,597067
