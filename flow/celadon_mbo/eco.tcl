# top ECO on the routed database: repair on extracted wires, route the changes

source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/celadon_mbo/setup.tcl
source flow/celadon_mbo/fences.tcl
set ::clock_tree_built 1
open_stage $level route
read_stage_parasitics $level route
read_constraints $level repair
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set eco [eco_begin]
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
adopt_loose_cells
eco_legalize $eco
eco_end $eco $level M7
save_stage $level eco

extract_stage $level eco
read_constraints $level func
report_stage $level eco
