# Hooks of the layout flow for laypnr: settings and steps of its own that the
# flow's OpenROAD scripts leave to this file (flow_hook in
# flow/common/stage.tcl). The make include passes its path as FLOW_HOOKS.

# After each read of a mode's constraints. laypnr prices area against period
# at 1.2% of area for 1% of period and stopped the shard's repairs there
# with slack missed and room left (RSZ-9933: 15,944 um2 free at the tree
# stage of CI's build of commit 14036a1). At 20 the shard's route stage
# ended at -30.6 ps (TNS -9.6 ns) against -76.1 ps (TNS -101.2 ns), runs
# shard-ba and shard-ax.
#
# High effort rebuilds cones of logic in placement, repair and routing. On the
# shard it took the ECO from -18.6 ps (TNS -2.3 ns) to -11.4 ps (TNS -0.03 ns)
# with 11,581 fewer cells, at about twice the run time (runs shard-bk and
# shard-bl).
proc hook_constraints {level mode} {
    if {$level eq "mbo_shard"} {
        set_opt_config -area_per_period 20
        set_effort high
    }
}

# After the ECO's route: rounds of timing repair on extracted wires, each
# routed and extracted again, a round that loses taken back. The ECO's slew
# repair leaves some paths slower than its timing repair left them; three
# rounds took the shard's ECO from -65.9 ps to -20.7 ps (runs shard-ba and
# shard-bc).
proc hook_eco_routed {level rules} {
    remove_fillers
    repair_routed_timing -rounds 3 -hold_margin 0 -extract_args [list -ext_model_file $rules]
    filler_placement {FILLER* DECAP*}
}

# Before the route: nets that go first and keep to a length, given as name
# and length in microns.
proc hook_route_first {level nets} {
    foreach {name length} $nets {
        set_net_routing -max_length $length [get_nets $name]
    }
}
