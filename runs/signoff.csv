name,figure,value
fte,bench_cycles,2052
fte,bench_idle_end_ns,1931.7
fte,bench_idle_start_ns,1513.9
fte,bench_rx_words_per_cycle,1
fte,bench_search_end_ns,1363
fte,bench_search_start_ns,117.3
fte,bench_tx_words_per_cycle,1
fte,cell_area_um2,14355.7
fte,core_area_um2,27926.8
fte,die_area_um2,28410.9
fte,excepted_endpoints,5305
fte,exceptions,19
fte,hold_slack_ns,0.006813
fte,max_delays_ns,0.941
fte,period_ns,0.941
fte,power_mw,135.049
fte,setup_slack_ns,0.073804
fte,synth_cells,82870
fte,timed_endpoints,61322
fte,wire_length_um,798732
fte_1125,bench_cycles,2052
fte_1125,bench_idle_end_ns,1931.7
fte_1125,bench_idle_start_ns,1513.9
fte_1125,bench_rx_words_per_cycle,1
fte_1125,bench_search_end_ns,1363
fte_1125,bench_search_start_ns,117.3
fte_1125,bench_tx_words_per_cycle,1
fte_1125,cell_area_um2,14355.7
fte_1125,core_area_um2,27926.8
fte_1125,die_area_um2,28410.9
fte_1125,excepted_endpoints,5305
fte_1125,exceptions,19
fte_1125,hold_slack_ns,0.006813
fte_1125,max_delays_ns,0.888
fte_1125,period_ns,0.888
fte_1125,power_mw,140.104
fte_1125,setup_slack_ns,0.020804
fte_1125,synth_cells,82870
fte_1125,timed_endpoints,61322
fte_1125,wire_length_um,798732
fte_eco1,bench_cycles,2052
fte_eco1,bench_idle_end_ns,1931.7
fte_eco1,bench_idle_start_ns,1513.9
fte_eco1,bench_rx_words_per_cycle,1
fte_eco1,bench_search_end_ns,1363
fte_eco1,bench_search_start_ns,117.3
fte_eco1,bench_tx_words_per_cycle,1
fte_eco1,cell_area_um2,15031.5
fte_eco1,core_area_um2,27926.8
fte_eco1,die_area_um2,28410.9
fte_eco1,excepted_endpoints,6649
fte_eco1,exceptions,19
fte_eco1,hold_slack_ns,0.010623
fte_eco1,max_delays_ns,0.941
fte_eco1,period_ns,0.941
fte_eco1,power_mw,140.866
fte_eco1,setup_slack_ns,0.027111
fte_eco1,synth_cells,90664
fte_eco1,timed_endpoints,60921
fte_eco1,wire_length_um,828256
