# Celadon-MBO top: limits from the specification
kind = "block"
kit = "asap7"

# planned top-level cells, 38,000, doubled as a ceiling
cells = 76000

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at peak; the top's share (the shard has 0.4)
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# macro power for IR, as the specification gives it
macro_mw = { fakeram_256x64 = 0.8, fakeram7_256x256 = 1.6 }

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.025]

# event interface, both directions
[[timing.port]]
name = "ev_*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# feed interfaces, both directions
[[timing.port]]
name = "feed*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# TAP pins
[[timing.port]]
name = "tms"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "bist"]
output_ns = [0.0, 10.0]

# one shard's event rate, all events to that shard: one event per two cycles
[[goal]]
figure = "bench_shard_events_per_kcycle"
min = 500

# event to first feed message, no contention
[[goal]]
figure = "bench_latency_cycles"
max = 16
