name,figure,value
ameland_d2d,bench_after_resets_rx_gbyte_per_s,42.669
ameland_d2d,bench_after_resets_tx_gbyte_per_s,42.667
ameland_d2d,bench_fill_latency_cycles,8
ameland_d2d,bench_random_rx_gbyte_per_s,42.58
ameland_d2d,bench_random_tx_gbyte_per_s,42.525
ameland_d2d,bench_rx_gbyte_per_s,42.669
ameland_d2d,bench_tx_gbyte_per_s,42.667
ameland_d2d,cell_area_um2,15785.2
ameland_d2d,core_area_um2,46423
ameland_d2d,die_area_um2,47358.5
ameland_d2d,excepted_endpoints,7910
ameland_d2d,exceptions,35
ameland_d2d,hold_slack_ns,0.010081
ameland_d2d,max_delays_ns,16.6779
ameland_d2d,period_ns,0.6779
ameland_d2d,power_mw,225.128
ameland_d2d,setup_slack_ns,0.019124
ameland_d2d,synth_cells,86468
ameland_d2d,timed_endpoints,88876
ameland_d2d,wire_length_um,1.11512e+06
ameland_d2d_1600,bench_after_resets_rx_gbyte_per_s,42.669
ameland_d2d_1600,bench_after_resets_tx_gbyte_per_s,42.667
ameland_d2d_1600,bench_fill_latency_cycles,8
ameland_d2d_1600,bench_random_rx_gbyte_per_s,42.082
ameland_d2d_1600,bench_random_tx_gbyte_per_s,42.667
ameland_d2d_1600,bench_rx_gbyte_per_s,42.669
ameland_d2d_1600,bench_tx_gbyte_per_s,42.667
ameland_d2d_1600,cell_area_um2,16094.1
ameland_d2d_1600,core_area_um2,46423
ameland_d2d_1600,die_area_um2,47358.5
ameland_d2d_1600,excepted_endpoints,7910
ameland_d2d_1600,exceptions,35
ameland_d2d_1600,hold_slack_ns,0.009809
ameland_d2d_1600,max_delays_ns,16.625
ameland_d2d_1600,period_ns,0.625
ameland_d2d_1600,power_mw,229.298
ameland_d2d_1600,setup_slack_ns,0.010232
ameland_d2d_1600,synth_cells,86679
ameland_d2d_1600,timed_endpoints,88876
ameland_d2d_1600,wire_length_um,1.16178e+06
