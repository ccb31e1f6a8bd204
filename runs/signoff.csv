name,figure,value
ameland_d2d,bench_after_resets_rx_gbyte_per_s,42.669
ameland_d2d,bench_after_resets_tx_gbyte_per_s,42.667
ameland_d2d,bench_fill_latency_cycles,8
ameland_d2d,bench_random_rx_gbyte_per_s,42.58
ameland_d2d,bench_random_tx_gbyte_per_s,42.525
ameland_d2d,bench_rx_gbyte_per_s,42.669
ameland_d2d,bench_tx_gbyte_per_s,42.667
ameland_d2d,cell_area_um2,15492.4
ameland_d2d,core_area_um2,46423
ameland_d2d,die_area_um2,47358.5
ameland_d2d,excepted_endpoints,7524
ameland_d2d,exceptions,35
ameland_d2d,hold_slack_ns,0.005343
ameland_d2d,max_delays_ns,16.6779
ameland_d2d,period_ns,0.6779
ameland_d2d,power_mw,223.816
ameland_d2d,setup_slack_ns,0.022452
ameland_d2d,synth_cells,85424
ameland_d2d,timed_endpoints,87036
ameland_d2d,wire_length_um,1.1206e+06
