name,figure,value
fdg_slice,bench_pairs_per_sample,160
fdg_slice,bench_read_latency_cycles,8
fdg_slice,cell_area_um2,6516.71
fdg_slice,core_area_um2,17385.2
fdg_slice,die_area_um2,17513.5
fdg_slice,excepted_endpoints,0
fdg_slice,exceptions,1
fdg_slice,hold_slack_ns,0.003379
fdg_slice,period_ns,1
fdg_slice,power_mw,48.3463
fdg_slice,setup_slack_ns,0.082708
fdg_slice,synth_cells,29039
fdg_slice,timed_endpoints,41974
fdg_slice,wire_length_um,340154
fdg_slice_1100,bench_pairs_per_sample,160
fdg_slice_1100,bench_read_latency_cycles,8
fdg_slice_1100,cell_area_um2,6510.07
fdg_slice_1100,core_area_um2,17385.2
fdg_slice_1100,die_area_um2,17513.5
fdg_slice_1100,excepted_endpoints,0
fdg_slice_1100,exceptions,1
fdg_slice_1100,hold_slack_ns,0.006274
fdg_slice_1100,period_ns,0.909
fdg_slice_1100,power_mw,53.0702
fdg_slice_1100,setup_slack_ns,0.05048
fdg_slice_1100,synth_cells,29032
fdg_slice_1100,timed_endpoints,41974
fdg_slice_1100,wire_length_um,335993
fdg_slice_1100_b1,bench_pairs_per_sample,160
fdg_slice_1100_b1,bench_read_latency_cycles,8
fdg_slice_1100_b1,bench_stall_cycles,8
fdg_slice_1100_b1,cell_area_um2,6510.07
fdg_slice_1100_b1,core_area_um2,17385.2
fdg_slice_1100_b1,die_area_um2,17513.5
fdg_slice_1100_b1,excepted_endpoints,0
fdg_slice_1100_b1,exceptions,1
fdg_slice_1100_b1,hold_slack_ns,0.006274
fdg_slice_1100_b1,period_ns,0.909
fdg_slice_1100_b1,power_mw,53.3566
fdg_slice_1100_b1,setup_slack_ns,0.038739
fdg_slice_1100_b1,synth_cells,29257
fdg_slice_1100_b1,timed_endpoints,41984
fdg_slice_1100_b1,wire_length_um,337005
fdg_slice_b1,bench_pairs_per_sample,160
fdg_slice_b1,bench_read_latency_cycles,8
fdg_slice_b1,bench_stall_cycles,8
fdg_slice_b1,cell_area_um2,6516.71
fdg_slice_b1,core_area_um2,17385.2
fdg_slice_b1,die_area_um2,17513.5
fdg_slice_b1,excepted_endpoints,0
fdg_slice_b1,exceptions,1
fdg_slice_b1,hold_slack_ns,0.002918
fdg_slice_b1,period_ns,1
fdg_slice_b1,power_mw,48.6149
fdg_slice_b1,setup_slack_ns,0.079443
fdg_slice_b1,synth_cells,29309
fdg_slice_b1,timed_endpoints,41984
fdg_slice_b1,wire_length_um,341183
gifu_fdg,bench_pairs_per_sample,160
gifu_fdg,bench_read_latency_cycles,8
gifu_fdg,cell_area_um2,2935.14
gifu_fdg,core_area_um2,176248
gifu_fdg,die_area_um2,177650
gifu_fdg,excepted_endpoints,464
gifu_fdg,exceptions,7
gifu_fdg,hold_slack_ns,0.016358
gifu_fdg,max_delays_ns,1
gifu_fdg,period_ns,1
gifu_fdg,power_mw,395.251
gifu_fdg,setup_slack_ns,0.062745
gifu_fdg,synth_cells,10186
gifu_fdg,timed_endpoints,21628
gifu_fdg,wire_length_um,560476
gifu_fdg_1100,bench_pairs_per_sample,160
gifu_fdg_1100,bench_read_latency_cycles,8
gifu_fdg_1100,cell_area_um2,2881.5
gifu_fdg_1100,core_area_um2,176248
gifu_fdg_1100,die_area_um2,177650
gifu_fdg_1100,excepted_endpoints,464
gifu_fdg_1100,exceptions,7
gifu_fdg_1100,hold_slack_ns,0.006909
gifu_fdg_1100,max_delays_ns,0.909
gifu_fdg_1100,period_ns,0.909
gifu_fdg_1100,power_mw,433.946
gifu_fdg_1100,setup_slack_ns,0.005744
gifu_fdg_1100,synth_cells,10153
gifu_fdg_1100,timed_endpoints,21628
gifu_fdg_1100,wire_length_um,557651
gifu_fdg_1100_b1,bench_pairs_per_sample,160
gifu_fdg_1100_b1,bench_read_latency_cycles,8
gifu_fdg_1100_b1,bench_stall_cycles,8
gifu_fdg_1100_b1,cell_area_um2,2881.5
gifu_fdg_1100_b1,core_area_um2,176248
gifu_fdg_1100_b1,die_area_um2,177650
gifu_fdg_1100_b1,excepted_endpoints,496
gifu_fdg_1100_b1,exceptions,7
gifu_fdg_1100_b1,hold_slack_ns,0.006908
gifu_fdg_1100_b1,max_delays_ns,0.909
gifu_fdg_1100_b1,period_ns,0.909
gifu_fdg_1100_b1,power_mw,436.857
gifu_fdg_1100_b1,setup_slack_ns,0.006589
gifu_fdg_1100_b1,synth_cells,10228
gifu_fdg_1100_b1,timed_endpoints,21644
gifu_fdg_1100_b1,wire_length_um,558832
gifu_fdg_b1,bench_pairs_per_sample,160
gifu_fdg_b1,bench_read_latency_cycles,8
gifu_fdg_b1,bench_stall_cycles,8
gifu_fdg_b1,cell_area_um2,2935.14
gifu_fdg_b1,core_area_um2,176248
gifu_fdg_b1,die_area_um2,177650
gifu_fdg_b1,excepted_endpoints,496
gifu_fdg_b1,exceptions,7
gifu_fdg_b1,hold_slack_ns,0.01625
gifu_fdg_b1,max_delays_ns,1
gifu_fdg_b1,period_ns,1
gifu_fdg_b1,power_mw,397.952
gifu_fdg_b1,setup_slack_ns,0.062745
gifu_fdg_b1,synth_cells,10209
gifu_fdg_b1,timed_endpoints,21644
gifu_fdg_b1,wire_length_um,561733
