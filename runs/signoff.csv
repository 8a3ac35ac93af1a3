name,figure,value
dpd,bench_adapt_cycles_per_sample,4
dpd,bench_full_load_end_ns,4828.3
dpd,bench_full_load_start_ns,2680.4
dpd,bench_idle_end_ns,21971.7
dpd,bench_idle_start_ns,20163.7
dpd,bench_tx_cycles_per_sample,2
dpd,bench_tx_latency_cycles,20
dpd,cell_area_um2,6881.02
dpd,core_area_um2,27820.7
dpd,die_area_um2,29261.4
dpd,excepted_endpoints,8
dpd,exceptions,5
dpd,hold_slack_ns,0.008883
dpd,max_delays_ns,0.904
dpd,period_ns,0.904224
dpd,power_mw,67.7153
dpd,setup_slack_ns,0.020183
dpd,synth_cells,41985
dpd,timed_endpoints,38625
dpd,wire_length_um,446359
dpd_eco,bench_adapt_cycles_per_sample,4
dpd_eco,bench_full_load_end_ns,4828.3
dpd_eco,bench_full_load_start_ns,2680.4
dpd_eco,bench_idle_end_ns,21971.7
dpd_eco,bench_idle_start_ns,20163.7
dpd_eco,bench_tx_cycles_per_sample,2
dpd_eco,bench_tx_latency_cycles,20
dpd_eco,cell_area_um2,6881.02
dpd_eco,core_area_um2,27820.7
dpd_eco,die_area_um2,29261.4
dpd_eco,excepted_endpoints,8
dpd_eco,exceptions,5
dpd_eco,hold_slack_ns,0.009323
dpd_eco,max_delays_ns,0.904
dpd_eco,period_ns,0.904224
dpd_eco,power_mw,67.8754
dpd_eco,setup_slack_ns,0.021347
dpd_eco,synth_cells,41985
dpd_eco,timed_endpoints,38625
dpd_eco,wire_length_um,446359
dpd_fast,bench_adapt_cycles_per_sample,4
dpd_fast,bench_full_load_end_ns,4347.6
dpd_fast,bench_full_load_start_ns,2413.5
dpd_fast,bench_idle_end_ns,19784.3
dpd_fast,bench_idle_start_ns,18156.3
dpd_fast,bench_tx_cycles_per_sample,2
dpd_fast,bench_tx_latency_cycles,20
dpd_fast,cell_area_um2,7023.27
dpd_fast,core_area_um2,27820.7
dpd_fast,die_area_um2,29261.4
dpd_fast,excepted_endpoints,8
dpd_fast,exceptions,5
dpd_fast,hold_slack_ns,0.009983
dpd_fast,max_delays_ns,0.813
dpd_fast,period_ns,0.813802
dpd_fast,power_mw,75.7657
dpd_fast,setup_slack_ns,0.024775
dpd_fast,synth_cells,41985
dpd_fast,timed_endpoints,38695
dpd_fast,wire_length_um,458941
dpd_meco,bench_adapt_cycles_per_sample,4
dpd_meco,bench_full_load_end_ns,4828.3
dpd_meco,bench_full_load_start_ns,2680.4
dpd_meco,bench_idle_end_ns,21971.7
dpd_meco,bench_idle_start_ns,20163.7
dpd_meco,bench_tx_cycles_per_sample,2
dpd_meco,bench_tx_latency_cycles,20
dpd_meco,cell_area_um2,6881.02
dpd_meco,core_area_um2,27820.7
dpd_meco,die_area_um2,29261.4
dpd_meco,excepted_endpoints,8
dpd_meco,exceptions,5
dpd_meco,hold_slack_ns,0.00941
dpd_meco,max_delays_ns,0.904
dpd_meco,period_ns,0.904224
dpd_meco,power_mw,67.8694
dpd_meco,setup_slack_ns,0.021347
dpd_meco,synth_cells,41985
dpd_meco,timed_endpoints,38653
dpd_meco,wire_length_um,450425
dpd_taps3,bench_adapt_cycles_per_sample,4
dpd_taps3,bench_full_load_end_ns,4828.3
dpd_taps3,bench_full_load_start_ns,2680.4
dpd_taps3,bench_idle_end_ns,21971.7
dpd_taps3,bench_idle_start_ns,20163.7
dpd_taps3,bench_tx_cycles_per_sample,2
dpd_taps3,bench_tx_latency_cycles,20
dpd_taps3,cell_area_um2,8729.4
dpd_taps3,core_area_um2,30786
dpd_taps3,die_area_um2,32336.4
dpd_taps3,excepted_endpoints,8
dpd_taps3,exceptions,5
dpd_taps3,hold_slack_ns,0.008878
dpd_taps3,max_delays_ns,0.904
dpd_taps3,period_ns,0.904224
dpd_taps3,power_mw,73.7123
dpd_taps3,setup_slack_ns,0.036686
dpd_taps3,synth_cells,52948
dpd_taps3,timed_endpoints,46559
dpd_taps3,wire_length_um,567752
dpd_taps3_meco,bench_adapt_cycles_per_sample,4
dpd_taps3_meco,bench_full_load_end_ns,4828.3
dpd_taps3_meco,bench_full_load_start_ns,2680.4
dpd_taps3_meco,bench_idle_end_ns,21971.7
dpd_taps3_meco,bench_idle_start_ns,20163.7
dpd_taps3_meco,bench_tx_cycles_per_sample,2
dpd_taps3_meco,bench_tx_latency_cycles,20
dpd_taps3_meco,cell_area_um2,8729.4
dpd_taps3_meco,core_area_um2,30786
dpd_taps3_meco,die_area_um2,32336.4
dpd_taps3_meco,excepted_endpoints,8
dpd_taps3_meco,exceptions,5
dpd_taps3_meco,hold_slack_ns,0.008906
dpd_taps3_meco,max_delays_ns,0.904
dpd_taps3_meco,period_ns,0.904224
dpd_taps3_meco,power_mw,73.7033
dpd_taps3_meco,setup_slack_ns,0.036686
dpd_taps3_meco,synth_cells,53216
dpd_taps3_meco,timed_endpoints,46587
dpd_taps3_meco,wire_length_um,571860
