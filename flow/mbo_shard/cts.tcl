# shard clock tree, then repair against the propagated clock

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/mbo_shard/setup.tcl
open_stage $level place
set_routing_layers -signal $signal_layers -clock $clock_layers

set srams [detach_sram_clocks]

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 30
attach_clock_pins $srams BUFx8_ASAP7_75t_L 30 sram_clock
global_connect
detailed_placement

# Port budgets now count from the mean arrival of the tree.
set ::clock_tree_built 1
read_constraints $level func
delay_port_registers [port_registers] BUFx4_ASAP7_75t_L 12
size_output_chains
detailed_placement

# The budgets' reference register is picked from the arrivals when the
# constraints are read, so they are read again after every change to the tree.
estimate_parasitics -placement
read_constraints $level repair
set input_nets [input_chain_nets]
set_dont_touch $input_nets
repair_timing -setup
repair_timing -hold -hold_margin 10
unset_dont_touch $input_nets

# hold buffers can leave slow edges behind them, on port nets most of all
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
read_constraints $level func
report_stage $level cts
save_stage $level cts
