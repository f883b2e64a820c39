name,figure,value
rxbf_partition,bench_latency_cycles,34
rxbf_partition,bench_sample_cycles,5
rxbf_partition,cell_area_um2,547615
rxbf_partition,core_area_um2,1.39931e+06
rxbf_partition,die_area_um2,1.41252e+06
rxbf_partition,excepted_endpoints,9382
rxbf_partition,exceptions,5
rxbf_partition,hold_slack_ns,0.10039
rxbf_partition,max_delays_ns,3.333
rxbf_partition,period_ns,6.666
rxbf_partition,power_mw,32.3877
rxbf_partition,setup_slack_ns,0.48623
rxbf_partition,synth_cells,24681
rxbf_partition,timed_endpoints,24349
rxbf_partition,wire_length_um,1.68178e+06
rxbf_top,bench_latency_cycles,34
rxbf_top,bench_sample_cycles,5
rxbf_top,cell_area_um2,197577
rxbf_top,core_area_um2,6.90415e+06
rxbf_top,die_area_um2,6.99665e+06
rxbf_top,die_aspect,3.00016
rxbf_top,excepted_endpoints,4628
rxbf_top,exceptions,15
rxbf_top,hold_slack_ns,0.116912
rxbf_top,max_delays_ns,96.666
rxbf_top,period_ns,6.666
rxbf_top,power_mw,144.725
rxbf_top,setup_slack_ns,0.713904
rxbf_top,synth_cells,4960
rxbf_top,timed_endpoints,12728
rxbf_top,wire_length_um,1.42313e+06
rxbf_top-eco,bench_latency_cycles,34
rxbf_top-eco,bench_sample_cycles,5
rxbf_top-eco,cell_area_um2,199869
rxbf_top-eco,core_area_um2,6.90415e+06
rxbf_top-eco,die_area_um2,6.99665e+06
rxbf_top-eco,die_aspect,3.00016
rxbf_top-eco,excepted_endpoints,4622
rxbf_top-eco,exceptions,15
rxbf_top-eco,hold_slack_ns,0.101665
rxbf_top-eco,max_delays_ns,96.666
rxbf_top-eco,period_ns,6.666
rxbf_top-eco,power_mw,145.016
rxbf_top-eco,setup_slack_ns,0.363843
rxbf_top-eco,synth_cells,4960
rxbf_top-eco,timed_endpoints,12719
rxbf_top-eco,wire_length_um,1.42227e+06
