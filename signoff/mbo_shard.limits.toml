# Celadon-MBO book shard: limits from the specification
kind = "block"
kit = "asap7"

# planned cells at six walk engines, 71,000, doubled as a ceiling
cells = 142000

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at peak; the shard's share (the top has 2.0)
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# macro power for IR, as the specification gives it
macro_mw = { fakeram_256x128 = 1.1, fakeram7_64x256 = 0.8 }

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
