name,figure,value
asity_nto,bench_cpl_per_cycle,0.9646
asity_nto,bench_cycles,15132
asity_nto,bench_interleave_rx_beats_per_cycle,1
asity_nto,bench_rx_beats_per_cycle,1
asity_nto,bench_turn_cpl_rx_beats_per_cycle,1
asity_nto,bench_turn_short_rx_beats_per_cycle,1
asity_nto,bench_turn_wide_rx_beats_per_cycle,1
asity_nto,bench_tx_beats_per_cycle,1
asity_nto,cell_area_um2,24923.5
asity_nto,core_area_um2,59994.6
asity_nto,die_area_um2,62187.7
asity_nto,excepted_endpoints,144
asity_nto,exceptions,12
asity_nto,hold_slack_ns,0.006579
asity_nto,max_delays_ns,0.94
asity_nto,period_ns,0.941176
asity_nto,power_mw,218.314
asity_nto,setup_slack_ns,0.034254
asity_nto,synth_cells,147804
asity_nto,timed_endpoints,131554
asity_nto,wire_length_um,1.34155e+06
asity_nto_eco1,bench_cpl_per_cycle,0.9646
asity_nto_eco1,bench_cycles,15138
asity_nto_eco1,bench_rx_beats_per_cycle,1
asity_nto_eco1,bench_tx_beats_per_cycle,1
asity_nto_eco1,cell_area_um2,23257.4
asity_nto_eco1,core_area_um2,57061.7
asity_nto_eco1,die_area_um2,59201.2
asity_nto_eco1,excepted_endpoints,144
asity_nto_eco1,exceptions,12
asity_nto_eco1,hold_slack_ns,0.008313
asity_nto_eco1,max_delays_ns,0.94
asity_nto_eco1,period_ns,0.941176
asity_nto_eco1,power_mw,207.771
asity_nto_eco1,setup_slack_ns,0.001787
asity_nto_eco1,synth_cells,138357
asity_nto_eco1,timed_endpoints,121476
asity_nto_eco1,wire_length_um,1.23525e+06
