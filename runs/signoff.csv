name,figure,value
ldc_partition,bench_clean_read_latency_cycles,6
ldc_partition,bench_cycles,33208
ldc_partition,bench_read_beats_per_cycle,0.9996
ldc_partition,bench_write_beats_per_cycle,1
ldc_partition,cell_area_um2,5987.63
ldc_partition,core_area_um2,17036.1
ldc_partition,die_area_um2,17329.4
ldc_partition,excepted_endpoints,0
ldc_partition,exceptions,2
ldc_partition,hold_slack_ns,0.008024
ldc_partition,period_ns,0.943
ldc_partition,power_mw,25.5613
ldc_partition,setup_slack_ns,0.018209
ldc_partition,synth_cells,33614
ldc_partition,timed_endpoints,34118
ldc_partition,wire_length_um,392758
shale_ldc,bench_clean_read_latency_cycles,6
shale_ldc,bench_cycles,33208
shale_ldc,bench_read_beats_per_cycle,0.9996
shale_ldc,bench_write_beats_per_cycle,1
shale_ldc,cell_area_um2,4221.96
shale_ldc,core_area_um2,120316
shale_ldc,die_area_um2,121277
shale_ldc,excepted_endpoints,250
shale_ldc,exceptions,10
shale_ldc,hold_slack_ns,0.010261
shale_ldc,max_delays_ns,0.943
shale_ldc,multicycles,19
shale_ldc,period_ns,0.943
shale_ldc,power_mw,141.877
shale_ldc,setup_slack_ns,0.009034
shale_ldc,synth_cells,13816
shale_ldc,timed_endpoints,22204
shale_ldc,wire_length_um,848259
