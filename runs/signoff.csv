name,figure,value
dge,bench_digests_per_kcycle,1000
dge,cell_area_um2,9611.19
dge,core_area_um2,19959.4
dge,die_area_um2,20612.6
dge,excepted_endpoints,2240
dge,exceptions,26
dge,hold_slack_ns,0.001574
dge,max_delays_ns,0.941
dge,period_ns,0.941
dge,power_mw,39.9364
dge,setup_slack_ns,0.004305
dge,synth_cells,44823
dge,timed_endpoints,46478
dge,wire_length_um,419001
