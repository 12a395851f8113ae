name,figure,value
demmin_rx,bench_latency_cycles,110
demmin_rx,bench_superframe_cycles,105.6
demmin_rx,cell_area_um2,1.50832e+06
demmin_rx,core_area_um2,5.49084e+06
demmin_rx,die_area_um2,5.5488e+06
demmin_rx,excepted_endpoints,23406
demmin_rx,exceptions,17
demmin_rx,hold_slack_ns,0.11287
demmin_rx,max_delays_ns,47.757
demmin_rx,period_ns,7.757
demmin_rx,power_mw,121.017
demmin_rx,setup_slack_ns,0.394528
demmin_rx,synth_cells,67157
demmin_rx,timed_endpoints,89977
demmin_rx,wire_length_um,6.06844e+06
