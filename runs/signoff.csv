name,figure,value
mbo_shard,bench_cycles,9083
mbo_shard,bench_feed_drain_per_kcycle,1000
mbo_shard,bench_latency_cycles,15
mbo_shard,bench_power_from_ns,3645
mbo_shard,bench_power_to_ns,4124
mbo_shard,bench_r12_shard_events_per_kcycle,489
mbo_shard,bench_shard_events_per_kcycle,503
mbo_shard,bench_sweep_deltas_per_kcycle,841
mbo_shard,bench_table_occupancy_at_first_reject,1370
mbo_shard,bench_top_events_per_kcycle,1000
mbo_shard,cell_area_um2,23048.9
mbo_shard,core_area_um2,63584
mbo_shard,die_area_um2,64690.6
mbo_shard,excepted_endpoints,0
mbo_shard,exceptions,5
mbo_shard,hold_slack_ns,0.003717
mbo_shard,period_ns,0.833
mbo_shard,power_mw,25.8062
mbo_shard,setup_slack_ns,-0.014866
mbo_shard,synth_cells,121355
mbo_shard,timed_endpoints,143573
mbo_shard,wire_length_um,1.92407e+06
