# top routing on M2 to M7

source flow/common/stage.tcl
source flow/celadon_mbo/setup.tcl
source flow/celadon_mbo/fences.tcl
set ::clock_tree_built 1
open_stage $level cts shift
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir build/$level/reports
# Over the shards only M7 is open, and only along the band. A route that
# still overflows goes on, so that the rest of the flow and sign-off see a
# whole layout.
global_route -allow_congestion -congestion_report_file build/$level/reports/congestion.rpt

# The global routes' estimates stay on the platform's wire values, which
# price the end strips' clock runs over the shards at 306 ps (north) and
# 511 ps (south). Sign-off reads those runs at about 400 ps, since it puts
# their neighbours' coupling behind 3.7 kohm of M7. With the extraction
# rules the estimates gave 88 and 104 ps, the hold repair held back, and
# sign-off found hold -112.6 ps at SS on the north end's event inputs
# (trial of commit 3c5485d), against 0 ps missed at SS with these values.
estimate_parasitics -global_routing
global_route -start_incremental

# Scan shift first, on its own constraints: the other modes cut scan_in off,
# so the chain inputs into the shards had no hold buffers (-284.8 ps at SS in
# run top-bl's sign-off). Read after it, the repair constraints replace the
# shift mode's clock, case analysis and port budgets.
# The event inputs' hold repair fills the north end, whose rows stood at 92%
# with 2,686 buffers there and kept 5,837 of the route's 6,026 violations
# (run top-cp). Delay cells give more delay a site than buffers, so the
# platform's bar on them is lifted here: 1,983 hold cells then stood in the
# north end and the route ended with 3,247 violations (trial top-cs).
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5
read_constraints $level repair
repair_timing -setup
repair_timing -hold -hold_margin 5
adopt_loose_cells
detailed_placement
global_route -end_incremental

detailed_route -output_drc build/$level/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
filler_placement {FILLER* DECAP*}
check_placement

# saved ahead of extraction, which drops the router's patches
save_stage $level route

# The platform gives M8 and M9 no resistance, which stops the grid's drop
# analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_stage $level route
read_constraints $level func
report_stage $level route
