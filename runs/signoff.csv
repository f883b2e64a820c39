name,figure,value
rxbf_partition,bench_latency_cycles,34
rxbf_partition,bench_sample_cycles,5
rxbf_partition,cell_area_um2,558481
rxbf_partition,core_area_um2,1.39931e+06
rxbf_partition,die_area_um2,1.41252e+06
rxbf_partition,excepted_endpoints,9382
rxbf_partition,exceptions,5
rxbf_partition,hold_slack_ns,0.128604
rxbf_partition,max_delays_ns,3.333
rxbf_partition,period_ns,6.666
rxbf_partition,power_mw,32.8993
rxbf_partition,setup_slack_ns,0.739487
rxbf_partition,synth_cells,25324
rxbf_partition,timed_endpoints,24349
rxbf_partition,wire_length_um,1.78098e+06
rxbf_partition-165,bench_latency_cycles,34
rxbf_partition-165,bench_sample_cycles,5
rxbf_partition-165,cell_area_um2,558481
rxbf_partition-165,core_area_um2,1.39931e+06
rxbf_partition-165,die_area_um2,1.41252e+06
rxbf_partition-165,excepted_endpoints,9382
rxbf_partition-165,exceptions,5
rxbf_partition-165,hold_slack_ns,0.128604
rxbf_partition-165,max_delays_ns,3.03
rxbf_partition-165,period_ns,6.06
rxbf_partition-165,power_mw,36.1827
rxbf_partition-165,setup_slack_ns,0.393994
rxbf_partition-165,synth_cells,25324
rxbf_partition-165,timed_endpoints,24349
rxbf_partition-165,wire_length_um,1.78098e+06
rxbf_top,bench_latency_cycles,34
rxbf_top,bench_sample_cycles,5
rxbf_top,cell_area_um2,200221
rxbf_top,core_area_um2,6.90415e+06
rxbf_top,die_area_um2,6.99665e+06
rxbf_top,die_aspect,3.00016
rxbf_top,excepted_endpoints,4626
rxbf_top,exceptions,15
rxbf_top,hold_slack_ns,0.125091
rxbf_top,max_delays_ns,96.666
rxbf_top,period_ns,6.666
rxbf_top,power_mw,146.51
rxbf_top,setup_slack_ns,0.825501
rxbf_top,synth_cells,4864
rxbf_top,timed_endpoints,12726
rxbf_top,wire_length_um,1.44708e+06
rxbf_top-165,bench_latency_cycles,34
rxbf_top-165,bench_sample_cycles,5
rxbf_top-165,cell_area_um2,200221
rxbf_top-165,core_area_um2,6.90415e+06
rxbf_top-165,die_area_um2,6.99665e+06
rxbf_top-165,die_aspect,3.00016
rxbf_top-165,excepted_endpoints,4626
rxbf_top-165,exceptions,15
rxbf_top-165,hold_slack_ns,0.125091
rxbf_top-165,max_delays_ns,96.06
rxbf_top-165,period_ns,6.06
rxbf_top-165,power_mw,161.116
rxbf_top-165,setup_slack_ns,0.219501
rxbf_top-165,synth_cells,4864
rxbf_top-165,timed_endpoints,12726
rxbf_top-165,wire_length_um,1.44708e+06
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
