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
# each copy draws the power of the shard's own whole run
report = "build/signoff/mbo_shard/report.json"
lib = { slow = "build/mbo_shard/abstract/mbo_shard_ss.lib", typical = "build/mbo_shard/abstract/mbo_shard_tt.lib", fast = "build/mbo_shard/abstract/mbo_shard_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow; the RTL ties the top's own scan outputs low"

[[allow]]
what = "unread_input"
names = ["ev_tdata[174]", "ev_tdata[175]", "ev_tdata[176]", "ev_tdata[177]", "ev_tdata[178]", "ev_tdata[179]", "ev_tdata[180]", "ev_tdata[181]", "ev_tdata[182]", "ev_tdata[183]", "ev_tdata[184]", "ev_tdata[185]", "ev_tdata[186]", "ev_tdata[187]", "ev_tdata[188]", "ev_tdata[189]", "ev_tdata[190]", "ev_tdata[191]", "ev_tdata[192]", "ev_tdata[193]", "ev_tdata[194]", "ev_tdata[195]", "ev_tdata[196]", "ev_tdata[197]", "ev_tdata[198]", "ev_tdata[199]", "ev_tdata[200]", "ev_tdata[201]", "ev_tdata[202]", "ev_tdata[203]", "ev_tdata[204]", "ev_tdata[205]", "ev_tdata[206]", "ev_tdata[207]", "ev_tdata[208]", "ev_tdata[209]", "ev_tdata[210]", "ev_tdata[211]", "ev_tdata[212]", "ev_tdata[213]", "ev_tdata[214]", "ev_tdata[215]", "ev_tdata[216]", "ev_tdata[217]", "ev_tdata[218]", "ev_tdata[219]", "ev_tdata[220]", "ev_tdata[221]", "ev_tdata[222]", "ev_tdata[223]", "ev_tdata[224]", "ev_tdata[225]", "ev_tdata[226]", "ev_tdata[227]", "ev_tdata[228]", "ev_tdata[229]", "ev_tdata[230]", "ev_tdata[231]", "ev_tdata[232]", "ev_tdata[233]", "ev_tdata[234]", "ev_tdata[235]", "ev_tdata[236]", "ev_tdata[237]", "ev_tdata[238]", "ev_tdata[239]", "ev_tdata[240]", "ev_tdata[241]", "ev_tdata[242]", "ev_tdata[243]", "ev_tdata[244]", "ev_tdata[245]", "ev_tdata[246]", "ev_tdata[247]", "ev_tdata[248]", "ev_tdata[249]", "ev_tdata[250]", "ev_tdata[251]", "ev_tdata[252]", "ev_tdata[253]", "ev_tdata[254]", "ev_tdata[255]"]
reason = "bits 255 to 174 of an event are reserved and ignored (Celadon-MBO interface, section Event beat)"

# crossings between clk, tck and the pins (Celadon-MBO plan, section Crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.done", "u_bist_control.taken", "u_status.acknowledge", "u_tap.bist_start", "u_tap.status_request"]
reason = "BIST start, taken and done, and the STATUS request and acknowledge, each cross through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_feed.feed_valid_sync.sync_stage", "u_parser.ready_sync.sync_stage", "u_reset.u_sync.sync_stage", "u_tap.u_reset.u_sync.sync_stage"]
reason = "the reset pin reaches only the reset synchronizers of the core, the TAP and the band's two end strips"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot"]
to = ["u_tap.data_shift"]
reason = "Capture-DR takes the STATUS snapshot only while the synchronized acknowledge equals the request, when the snapshot holds still"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_algo"]
to = ["u_bist_control.algorithm"]
reason = "the algorithm is written with start and is steady by the time the synchronized start loads it"

[[crossing]]
scheme = "static"
from = ["u_bist_control.fail"]
to = ["u_tap.data_shift"]
reason = "the BIST fail flags hold still from before done rises until the next start or reset, and are read only with done"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_shard*.scan_in"]
reason = "the scan inputs are read only in the shift mode; in func and bist scan_en holds every scan flop on its functional input"

[vars]
bump_sources = "build/celadon_mbo/bump_sources.toml"
