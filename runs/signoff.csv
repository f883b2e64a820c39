name,figure,value
rxbf_partition,bench_latency_cycles,34
rxbf_partition,bench_sample_cycles,5
rxbf_partition,cell_area_um2,554780
rxbf_partition,core_area_um2,1.39931e+06
rxbf_partition,die_area_um2,1.41252e+06
rxbf_partition,excepted_endpoints,9064
rxbf_partition,exceptions,5
rxbf_partition,hold_slack_ns,0.104675
rxbf_partition,max_delays_ns,3.333
rxbf_partition,period_ns,6.666
rxbf_partition,power_mw,38.9551
rxbf_partition,setup_slack_ns,0.255774
rxbf_partition,synth_cells,27246
rxbf_partition,timed_endpoints,23940
rxbf_partition,wire_length_um,1.76005e+06
