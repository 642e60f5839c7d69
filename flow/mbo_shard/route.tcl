# shard routing on M2 to M6

source flow/common/stage.tcl
source flow/mbo_shard/setup.tcl
set ::clock_tree_built 1
open_stage $level cts
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir build/$level/reports
global_route -congestion_report_file build/$level/reports/congestion.rpt
estimate_parasitics -global_routing
read_constraints $level repair
global_route -start_incremental
set input_nets [input_chain_nets]
set_dont_touch $input_nets
repair_timing -setup
repair_timing -hold -hold_margin 5
unset_dont_touch $input_nets

# Input ports whose registers the tree reaches after the mean keep a hold miss
# when their setup is short too; it is fixed here at their setup's cost, so
# that its buffers are routed with the rest. Left to the ECO, about 1,400
# buffers by the pins were routed again there and 67 router violations stayed
# at the pin edge (run shard-al).
repair_timing -hold -hold_margin 0 -allow_setup_violations
detailed_placement
global_route -end_incremental

detailed_route -output_drc build/$level/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
filler_placement {FILLER* DECAP*}
check_placement

# saved ahead of extraction, which drops the router's patches
save_stage $level route

extract_stage $level route
read_constraints $level func
report_stage $level route
