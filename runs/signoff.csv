name,figure,value
demmin_rx,bench_latency_cycles,110
demmin_rx,bench_paired_skew_cycles,85
demmin_rx,bench_superframe_cycles,105.6
demmin_rx,cell_area_um2,1.41891e+06
demmin_rx,core_area_um2,5.21388e+06
demmin_rx,die_area_um2,5.27218e+06
demmin_rx,excepted_endpoints,23524
demmin_rx,exceptions,17
demmin_rx,hold_slack_ns,0.075533
demmin_rx,max_delays_ns,47.757
demmin_rx,period_ns,7.757
demmin_rx,power_mw,84.7472
demmin_rx,setup_slack_ns,0.888875
demmin_rx,synth_cells,56092
demmin_rx,timed_endpoints,90954
demmin_rx,wire_length_um,6.14362e+06
demmin_rx-eco,bench_latency_cycles,110
demmin_rx-eco,bench_paired_skew_cycles,85
demmin_rx-eco,bench_superframe_cycles,105.6
demmin_rx-eco,cell_area_um2,1.39785e+06
demmin_rx-eco,core_area_um2,5.21388e+06
demmin_rx-eco,die_area_um2,5.27218e+06
demmin_rx-eco,excepted_endpoints,23384
demmin_rx-eco,exceptions,17
demmin_rx-eco,hold_slack_ns,0.085965
demmin_rx-eco,max_delays_ns,47.757
demmin_rx-eco,period_ns,7.757
demmin_rx-eco,power_mw,83.9435
demmin_rx-eco,setup_slack_ns,0.7762
demmin_rx-eco,synth_cells,55386
demmin_rx-eco,timed_endpoints,90429
demmin_rx-eco,wire_length_um,6.09519e+06
demmin_rx-metal,bench_latency_cycles,110
demmin_rx-metal,bench_paired_skew_cycles,85
demmin_rx-metal,bench_superframe_cycles,105.6
demmin_rx-metal,cell_area_um2,1.39785e+06
demmin_rx-metal,core_area_um2,5.21388e+06
demmin_rx-metal,die_area_um2,5.27218e+06
demmin_rx-metal,excepted_endpoints,23384
demmin_rx-metal,exceptions,17
demmin_rx-metal,hold_slack_ns,0.060746
demmin_rx-metal,max_delays_ns,47.757
demmin_rx-metal,period_ns,7.757
demmin_rx-metal,power_mw,84.6856
demmin_rx-metal,setup_slack_ns,0.226671
demmin_rx-metal,synth_cells,55386
demmin_rx-metal,timed_endpoints,90429
demmin_rx-metal,wire_length_um,6.17176e+06
