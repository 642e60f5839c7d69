# top ECO on the routed database: repair on extracted wires, route the changes

source flow/common/stage.tcl
source flow/celadon_mbo/setup.tcl
set ::clock_tree_built 1
open_stage $level route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules

repair_routed_timing -extract_args "-ext_model_file $platform_dir/rcx_patterns.rules" -hold_margin 5
save_stage $level eco

extract_parasitics -for_timing
report_stage $level eco
