name,figure,value
tx_dpd,bench_adapt_pass_cycles,1175
tx_dpd,bench_latency_words,5
tx_dpd,bench_symbols_per_valid_cycle,32
tx_dpd,cell_area_um2,11457.7
tx_dpd,core_area_um2,30177.7
tx_dpd,die_area_um2,30948.7
tx_dpd,excepted_endpoints,284
tx_dpd,exceptions,14
tx_dpd,hold_slack_ns,0.011094
tx_dpd,latency_spread_words,0
tx_dpd,max_delays_ns,1
tx_dpd,period_ns,1
tx_dpd,power_mw,74.3162
tx_dpd,setup_slack_ns,0.036166
tx_dpd,synth_cells,79772
tx_dpd,timed_endpoints,42192
tx_dpd,wire_length_um,567638
