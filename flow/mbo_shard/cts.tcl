# shard clock tree, then repair against the propagated clock

source flow/common/stage.tcl
source flow/mbo_shard/setup.tcl
open_stage $level place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on M5 (19 ohm/um), where the tree is routed,
# instead of the platform's 51 ohm/um average.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 30

# Port budgets now count from the mean arrival of the tree.
set ::clock_tree_built 1
read_constraints $level func
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10

# hold buffers can leave slow edges behind them, on port nets most of all
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_stage $level cts
save_stage $level cts
