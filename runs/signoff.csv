name,figure,value
mbo_shard,bench_consecutive_shard_events_per_kcycle,500
mbo_shard,bench_cycles,30882
mbo_shard,bench_feed_drain_per_kcycle,1000
mbo_shard,bench_id_step16_shard_events_per_kcycle,500
mbo_shard,bench_id_step32_shard_events_per_kcycle,500
mbo_shard,bench_id_step8_shard_events_per_kcycle,500
mbo_shard,bench_latency_accept_cycles,13
mbo_shard,bench_latency_cycles,15
mbo_shard,bench_latency_one_order_fill_cycles,15
mbo_shard,bench_latency_several_level_fill_cycles,15
mbo_shard,bench_latency_several_order_fill_cycles,15
mbo_shard,bench_power_from_ns,9109
mbo_shard,bench_power_to_ns,9199
mbo_shard,bench_r12_shard_events_per_kcycle,488
mbo_shard,bench_shard_events_per_kcycle,502
mbo_shard,bench_sweep_deltas_per_kcycle,835
mbo_shard,bench_table_occupancy_at_first_reject,1370
mbo_shard,bench_top_events_per_kcycle,1000
mbo_shard,cell_area_um2,22910.3
mbo_shard,core_area_um2,63615.7
mbo_shard,die_area_um2,64722.5
mbo_shard,excepted_endpoints,0
mbo_shard,exceptions,5
mbo_shard,hold_slack_ns,0.001192
mbo_shard,period_ns,0.833
mbo_shard,power_mw,34.4869
mbo_shard,setup_slack_ns,-0.021002
mbo_shard,synth_cells,121885
mbo_shard,timed_endpoints,143441
mbo_shard,wire_length_um,1.97751e+06
