name,figure,value
mangrove_srch,bench_chip_hypotheses_per_cycle,64
mangrove_srch,bench_symbol_latency_cycles,8
mangrove_srch,cell_area_um2,9257.75
mangrove_srch,core_area_um2,21386.7
mangrove_srch,die_area_um2,22062.6
mangrove_srch,excepted_endpoints,384
mangrove_srch,exceptions,8
mangrove_srch,hold_slack_ns,0.007297
mangrove_srch,max_delays_ns,0.888
mangrove_srch,period_ns,0.888
mangrove_srch,power_mw,39.4685
mangrove_srch,setup_slack_ns,0.000158
mangrove_srch,synth_cells,65895
mangrove_srch,timed_endpoints,33129
mangrove_srch,wire_length_um,304429
mangrove_srch_1200,bench_chip_hypotheses_per_cycle,64
mangrove_srch_1200,bench_symbol_latency_cycles,8
mangrove_srch_1200,cell_area_um2,9688.37
mangrove_srch_1200,core_area_um2,21386.7
mangrove_srch_1200,die_area_um2,22062.6
mangrove_srch_1200,excepted_endpoints,384
mangrove_srch_1200,exceptions,8
mangrove_srch_1200,hold_slack_ns,0.003388
mangrove_srch_1200,max_delays_ns,0.833
mangrove_srch_1200,period_ns,0.833
mangrove_srch_1200,power_mw,42.5359
mangrove_srch_1200,setup_slack_ns,0.021345
mangrove_srch_1200,synth_cells,70704
mangrove_srch_1200,timed_endpoints,33137
mangrove_srch_1200,wire_length_um,323165
mangrove_srch_leakage,bench_chip_hypotheses_per_cycle,64
mangrove_srch_leakage,bench_symbol_latency_cycles,8
mangrove_srch_leakage,cell_area_um2,9257.75
mangrove_srch_leakage,core_area_um2,21386.7
mangrove_srch_leakage,die_area_um2,22062.6
mangrove_srch_leakage,excepted_endpoints,384
mangrove_srch_leakage,exceptions,8
mangrove_srch_leakage,hold_slack_ns,0.010718
mangrove_srch_leakage,max_delays_ns,0.888
mangrove_srch_leakage,period_ns,0.888
mangrove_srch_leakage,power_mw,38.7749
mangrove_srch_leakage,setup_slack_ns,0.000158
mangrove_srch_leakage,synth_cells,65895
mangrove_srch_leakage,timed_endpoints,33129
mangrove_srch_leakage,wire_length_um,304429
