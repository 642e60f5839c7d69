# shard hold repair at FF on the routed database

source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/mbo_shard/setup.tcl

# Sign-off finds hold misses at FF that the ECO at SS cannot see, on scan
# hops whose capture clock runs through more wire than the launch clock:
# the cells speed up at FF and the wires do not, so the skew grows (-8.6 ps
# at FF on 68 ends with +1.8 ps at SS in run shard-bd). A margin at SS left
# them as they were (run shard-bf), and a repair with FF loaded alone cost
# 35 ps of setup at SS, which it cannot see (run shard-bi). Both corners are
# loaded here, each with the routed parasitics read for it: read once for
# both, the FF corner found 1,134 hold ends (run shard-bg), against 93 here.
set ::clock_tree_built 1
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [cell_liberty $corner] {
        read_liberty -corner $corner $lib
    }
    foreach macro $level_macros($level) {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}
read_db build/$level/eco.odb
read_constraints $level repair
foreach corner {SS FF} {
    read_spef -corner $corner build/$level/eco.spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The ports' budgets count from a reference register chosen at SS, which
# the tree reaches 46 ps later than the port registers at FF, so every
# output read as a hold miss at FF (ret_data[445] at -9.1 ps). Sign-off takes
# its reference at each corner and finds no port among its FF misses, so
# this repair leaves the ports out.
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]

set eco [eco_begin]
repair_timing -hold -hold_margin 2
repair_scan_enable_slew $level
eco_legalize $eco
eco_end $eco $level M6
save_stage $level hold

extract_stage $level hold
read_constraints $level func
report_stage $level hold
