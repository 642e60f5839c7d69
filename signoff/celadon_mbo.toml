# The bump map's feed points come from the flow (make bumps). Runs that judge
# no power, such as the bench's in CI, may name signoff/no_feed_points.toml.
include = ["signoff/celadon_mbo.limits.toml", "$bump_sources"]
design = "design.json"
patience = 4

[files]
synth = "build/celadon_mbo/synth/synth.v"
def = "build/celadon_mbo/final/final.def"
gds = "build/celadon_mbo/final/final.gds"

# the workload run marks a window with every shard sweeping and both feeds streaming
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/celadon_mbo/modes/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/celadon_mbo/modes/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/celadon_mbo/modes/bist.sdc"]

# drivers and loads of every port, and the scan pins' share of the cycle;
# the event, feed and TAP budgets are the locked ones
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The fakeram views carry the kit's internal power and leakage; sign-off adds
# the specification's macro power, so it reads copies without them
# (scripts/macro_views.py, make macro-views).
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
lib = { typical = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]
lib = { typical = "build/views/fakeram7_256x256.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]
lib = { typical = "build/views/fakeram_256x128.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]
lib = { typical = "build/views/fakeram7_64x256.lib" }

[[macro]]
name = "mbo_shard"
lef = "build/mbo_shard/abstract/mbo_shard.lef"
gds = "build/mbo_shard/final/final.gds"
lib = { slow = "build/mbo_shard/abstract/mbo_shard_ss.lib", typical = "build/mbo_shard/abstract/mbo_shard_tt.lib", fast = "build/mbo_shard/abstract/mbo_shard_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow; the RTL ties the top's own scan outputs low"

[vars]
bump_sources = "build/celadon_mbo/bump_sources.toml"
