name,figure,value
asity_nto,bench_cpl_per_cycle,0.9646
asity_nto,bench_cycles,15138
asity_nto,bench_rx_beats_per_cycle,1
asity_nto,bench_tx_beats_per_cycle,1
asity_nto,cell_area_um2,23217.8
asity_nto,core_area_um2,57061.7
asity_nto,die_area_um2,59201.2
asity_nto,excepted_endpoints,144
asity_nto,exceptions,12
asity_nto,hold_slack_ns,0.008313
asity_nto,max_delays_ns,0.94
asity_nto,period_ns,0.941176
asity_nto,power_mw,207.769
asity_nto,setup_slack_ns,0.001787
asity_nto,synth_cells,137991
asity_nto,timed_endpoints,121476
asity_nto,wire_length_um,1.23308e+06
