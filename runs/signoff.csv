name,figure,value
fte,bench_cycles,2052
fte,bench_idle_end_ns,1931.7
fte,bench_idle_start_ns,1513.9
fte,bench_rx_words_per_cycle,1
fte,bench_search_end_ns,1363
fte,bench_search_start_ns,117.3
fte,bench_tx_words_per_cycle,1
fte,cell_area_um2,15025.5
fte,core_area_um2,27926.8
fte,die_area_um2,28410.9
fte,excepted_endpoints,6649
fte,exceptions,19
fte,hold_slack_ns,0.010623
fte,max_delays_ns,0.941
fte,period_ns,0.941
fte,power_mw,140.866
fte,setup_slack_ns,0.027113
fte,synth_cells,90583
fte,timed_endpoints,60921
fte,wire_length_um,827897
