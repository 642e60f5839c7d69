{
  "top": "celadon_mbo",
  "files": [
    "rtl/mbo_pkg.sv",
    "rtl/shard_pkg.sv",
    "rtl/celadon_mbo.sv",
    "rtl/mbo_bist.sv",
    "rtl/mbo_clock_gate.sv",
    "rtl/mbo_reset_sync.sv",
    "rtl/mbo_shard.sv",
    "rtl/mbo_sram_256x128.sv",
    "rtl/mbo_sram_256x256.sv",
    "rtl/mbo_sram_256x64.sv",
    "rtl/mbo_sram_64x256.sv",
    "rtl/mbo_sync.sv",
    "rtl/mbo_tap.sv",
    "rtl/shard_bank_crossbar.sv",
    "rtl/shard_command_queue.sv",
    "rtl/shard_dispatcher.sv",
    "rtl/shard_front_end.sv",
    "rtl/shard_level_queue.sv",
    "rtl/shard_level_state.sv",
    "rtl/shard_record_buffer.sv",
    "rtl/shard_record_state.sv",
    "rtl/shard_register.sv",
    "rtl/shard_reorder_buffer.sv",
    "rtl/shard_walk_engine.sv",
    "rtl/top_bist_control.sv",
    "rtl/top_dispatch.sv",
    "rtl/top_feed.sv",
    "rtl/top_parser.sv",
    "rtl/top_sequencer.sv",
    "rtl/top_status.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "celadon_mbo_tb",
    "files": [
      "tb/mbo_ref.sv",
      "tb/celadon_mbo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sweep",
      "+test=amend",
      "+test=errors",
      "+test=table_full",
      "+test=core_reset",
      "+test=tap",
      "+test=backpressure",
      "+test=bist +memory_fault_shard=0 +memory_fault_bank=7",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=model_cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mbo_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_64x256",
    "mbo_shard"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/celadon_mbo/modes/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE Std 1149.1, Standard Test Access Port and Boundary-Scan Architecture"
    ]
  }
}
