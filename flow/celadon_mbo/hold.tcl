# top hold repair at FF and SS together on the routed database

source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/celadon_mbo/setup.tcl
source flow/celadon_mbo/fences.tcl
set ::clock_tree_built 1

# Sign-off found 1,229 hold ends at FF against 4 at SS on run top-db, the
# parser's beat registers into the directory macros' write data among them:
# the cells speed up at FF and the wires do not. Both corners are loaded,
# each with OpenROAD's extraction of the ECO's layout.
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [cell_liberty $corner] {
        read_liberty -corner $corner $lib
    }
    foreach macro $level_macros($level) {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
    read_liberty -corner $corner build/mbo_shard/abstract/mbo_shard_[string tolower $corner].lib
}
read_db build/$level/eco.odb
foreach corner {SS FF} {
    read_spef -corner $corner build/$level/eco_rcx.spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The ports' budgets count from a reference register chosen at SS, so every
# output reads as a hold miss at FF here, where sign-off takes its reference
# at each corner (as on the shard). The event inputs stay in: sign-off found
# them 176 ps short at FF on a trial whose ECO had mended them at SS.
proc hold_constraints {level mode} {
    read_constraints $level $mode
    unset_dont_use [get_lib_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]
    set_false_path -hold -to [all_outputs]
}

set eco [eco_begin]
hold_constraints $level shift
repair_timing -hold -hold_margin 2
hold_constraints $level repair
repair_timing -hold -hold_margin 2
adopt_loose_cells
eco_legalize $eco
eco_end $eco $level M7
save_stage $level hold

extract_stage $level hold
read_constraints $level func
report_stage $level hold
