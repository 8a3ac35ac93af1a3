name,figure,value
dpd,bench_adapt_cycles_per_sample,4
dpd,bench_full_load_end_ns,4828.3
dpd,bench_full_load_start_ns,2680.4
dpd,bench_idle_end_ns,21971.7
dpd,bench_idle_start_ns,20163.7
dpd,bench_tx_cycles_per_sample,2
dpd,bench_tx_latency_cycles,20
dpd,cell_area_um2,6726.77
dpd,core_area_um2,27820.7
dpd,die_area_um2,29261.4
dpd,excepted_endpoints,8
dpd,exceptions,6
dpd,hold_slack_ns,0.009814
dpd,max_delays_ns,0.904
dpd,period_ns,0.904224
dpd,power_mw,67.4263
dpd,setup_slack_ns,0.022028
dpd,synth_cells,41826
dpd,timed_endpoints,31114
dpd,wire_length_um,446232
