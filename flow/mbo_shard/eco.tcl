# shard ECO on the routed database: repair on extracted wires, route the changes

source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/common/clock.tcl
source flow/mbo_shard/setup.tcl
set ::clock_tree_built 1
open_stage $level route
read_stage_parasitics $level route
read_constraints $level func
set_routing_layers -signal $signal_layers -clock $clock_layers

set eco [eco_begin]

# Port registers that the routed tree reaches early get a buffer ahead of them.
delay_port_registers [port_registers] BUFx4_ASAP7_75t_L 12 3 0
read_constraints $level repair
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5

# Input ports whose registers the routed tree reaches after the mean keep a
# hold miss when their setup is short too (-17.9 ps at ten ports, run
# shard-aj). Hold is fixed at their setup's cost: a setup miss is one of
# frequency, a hold miss is not.
repair_timing -hold -hold_margin 0 -allow_setup_violations
eco_legalize $eco
eco_end $eco $level M6
save_stage $level eco

extract_stage $level eco
read_constraints $level func
report_stage $level eco
