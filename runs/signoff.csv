name,figure,value
dge,bench_digests_per_kcycle,1000
dge,cell_area_um2,8940.92
dge,core_area_um2,19959.4
dge,die_area_um2,20612.6
dge,excepted_endpoints,2240
dge,exceptions,26
dge,hold_slack_ns,0.004984
dge,max_delays_ns,0.941
dge,period_ns,0.941
dge,power_mw,39.1439
dge,setup_slack_ns,0.004693
dge,synth_cells,44823
dge,timed_endpoints,46478
dge,wire_length_um,415560
dge_8bank,bench_digests_per_kcycle,1000
dge_8bank,cell_area_um2,9732.94
dge_8bank,core_area_um2,23327.4
dge_8bank,die_area_um2,24033.1
dge_8bank,excepted_endpoints,27664
dge_8bank,exceptions,25
dge_8bank,hold_slack_ns,0.006405
dge_8bank,max_delays_ns,0.941
dge_8bank,period_ns,0.941
dge_8bank,power_mw,47.2142
dge_8bank,setup_slack_ns,0.015903
dge_8bank,synth_cells,50362
dge_8bank,timed_endpoints,66215
dge_8bank,wire_length_um,457142
dge_8bank_trim,bench_digests_per_kcycle,1000
dge_8bank_trim,cell_area_um2,9691.21
dge_8bank_trim,core_area_um2,20443.4
dge_8bank_trim,die_area_um2,21091.1
dge_8bank_trim,excepted_endpoints,27664
dge_8bank_trim,exceptions,25
dge_8bank_trim,hold_slack_ns,0.007077
dge_8bank_trim,max_delays_ns,0.941
dge_8bank_trim,period_ns,0.941
dge_8bank_trim,power_mw,46.8925
dge_8bank_trim,setup_slack_ns,0.016952
dge_8bank_trim,synth_cells,50444
dge_8bank_trim,timed_endpoints,66215
dge_8bank_trim,wire_length_um,446483
dge_trim,bench_digests_per_kcycle,1000
dge_trim,cell_area_um2,8771.59
dge_trim,core_area_um2,17384
dge_trim,die_area_um2,17981.2
dge_trim,excepted_endpoints,2240
dge_trim,exceptions,26
dge_trim,hold_slack_ns,0.000866
dge_trim,max_delays_ns,0.941
dge_trim,period_ns,0.941
dge_trim,power_mw,38.3505
dge_trim,setup_slack_ns,0.00278
dge_trim,synth_cells,44777
dge_trim,timed_endpoints,46478
dge_trim,wire_length_um,410766
