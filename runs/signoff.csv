name,figure,value
awg_partition,bench_channel_rate_msps,88.152
awg_partition,bench_cycles,107866
awg_partition,bench_workload_end_ns,29972.3
awg_partition,bench_workload_start_ns,18174.5
awg_partition,cell_area_um2,5668.88
awg_partition,core_area_um2,27363.5
awg_partition,die_area_um2,28162.3
awg_partition,excepted_endpoints,0
awg_partition,exceptions,2
awg_partition,hold_slack_ns,0.009371
awg_partition,period_ns,0.709
awg_partition,power_mw,102.091
awg_partition,setup_slack_ns,0.006312
awg_partition,synth_cells,31808
awg_partition,timed_endpoints,32826
awg_partition,wire_length_um,324948
awg_partition_a1,bench_channel_rate_msps,88.152
awg_partition_a1,bench_cycles,107866
awg_partition_a1,bench_workload_end_ns,29972.3
awg_partition_a1,bench_workload_start_ns,18174.5
awg_partition_a1,cell_area_um2,5668.88
awg_partition_a1,core_area_um2,27363.5
awg_partition_a1,die_area_um2,28162.3
awg_partition_a1,excepted_endpoints,0
awg_partition_a1,exceptions,2
awg_partition_a1,hold_slack_ns,0.009371
awg_partition_a1,period_ns,0.709
awg_partition_a1,power_mw,102.091
awg_partition_a1,setup_slack_ns,0.006312
awg_partition_a1,synth_cells,37986
awg_partition_a1,timed_endpoints,32826
awg_partition_a1,wire_length_um,324950
awg_partition_b0,bench_channel_rate_msps,93.844
awg_partition_b0,bench_cycles,107866
awg_partition_b0,bench_workload_end_ns,28154.5
awg_partition_b0,bench_workload_start_ns,17072.2
awg_partition_b0,cell_area_um2,5732.14
awg_partition_b0,core_area_um2,27363.5
awg_partition_b0,die_area_um2,28162.3
awg_partition_b0,excepted_endpoints,0
awg_partition_b0,exceptions,2
awg_partition_b0,hold_slack_ns,0.009537
awg_partition_b0,period_ns,0.666
awg_partition_b0,power_mw,109.122
awg_partition_b0,setup_slack_ns,0.022161
awg_partition_b0,synth_cells,32600
awg_partition_b0,timed_endpoints,32828
awg_partition_b0,wire_length_um,328926
awg_top,bench_channel_rate_msps,88.152
awg_top,bench_trigger_latency_cycles,44
awg_top,bench_trigger_latency_spread_cycles,0
awg_top,cell_area_um2,1693.15
awg_top,core_area_um2,257873
awg_top,die_area_um2,260420
awg_top,excepted_endpoints,0
awg_top,exceptions,2
awg_top,hold_slack_ns,0.009455
awg_top,period_ns,0.709
awg_top,power_mw,823.562
awg_top,setup_slack_ns,0.028554
awg_top,synth_cells,4151
awg_top,timed_endpoints,9190
awg_top,wire_length_um,180765
awg_top_a1,bench_channel_rate_msps,88.152
awg_top_a1,bench_trigger_latency_cycles,44
awg_top_a1,bench_trigger_latency_spread_cycles,0
awg_top_a1,cell_area_um2,1693.15
awg_top_a1,core_area_um2,257873
awg_top_a1,die_area_um2,260420
awg_top_a1,excepted_endpoints,0
awg_top_a1,exceptions,2
awg_top_a1,hold_slack_ns,0.009455
awg_top_a1,period_ns,0.709
awg_top_a1,power_mw,823.564
awg_top_a1,setup_slack_ns,0.023317
awg_top_a1,synth_cells,13227
awg_top_a1,timed_endpoints,9190
awg_top_a1,wire_length_um,180785
awg_top_b0,bench_channel_rate_msps,93.844
awg_top_b0,bench_trigger_latency_cycles,44
awg_top_b0,bench_trigger_latency_spread_cycles,0
awg_top_b0,cell_area_um2,1575.84
awg_top_b0,core_area_um2,257873
awg_top_b0,die_area_um2,260420
awg_top_b0,excepted_endpoints,0
awg_top_b0,exceptions,2
awg_top_b0,hold_slack_ns,0.007279
awg_top_b0,period_ns,0.666
awg_top_b0,power_mw,880.378
awg_top_b0,setup_slack_ns,0.006215
awg_top_b0,synth_cells,4144
awg_top_b0,timed_endpoints,9190
awg_top_b0,wire_length_um,183697
