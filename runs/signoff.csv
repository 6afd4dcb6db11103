name,figure,value
mmp_shard,bench_fill_rate_pct,100
mmp_shard,bench_workload_end_ns,4230
mmp_shard,bench_workload_start_ns,2412
mmp_shard,cell_area_um2,16138.3
mmp_shard,core_area_um2,39920
mmp_shard,die_area_um2,40787.8
mmp_shard,excepted_endpoints,0
mmp_shard,exceptions,8
mmp_shard,hold_slack_ns,0.015521
mmp_shard,period_ns,0.909
mmp_shard,power_mw,137.235
mmp_shard,setup_slack_ns,0.014371
mmp_shard,synth_cells,93838
mmp_shard,timed_endpoints,154112
mmp_shard,wire_length_um,991367
mmp_top,bench_fill_rate_pct,100
mmp_top,bench_workload_end_ns,4232
mmp_top,bench_workload_start_ns,2414
mmp_top,cell_area_um2,8695.54
mmp_top,core_area_um2,198281
mmp_top,die_area_um2,198281
mmp_top,excepted_endpoints,6152
mmp_top,exceptions,16
mmp_top,hold_slack_ns,0.006667
mmp_top,max_delays_ns,0.909
mmp_top,period_ns,0.909
mmp_top,power_mw,644.101
mmp_top,setup_slack_ns,0.026583
mmp_top,synth_cells,48289
mmp_top,timed_endpoints,84440
mmp_top,wire_length_um,848366
