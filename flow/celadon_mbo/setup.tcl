# top settings used by several stages

set level celadon_mbo
set target_utilization 0.63

# signals up to M7, which runs over the shards along the band; M8 and M9 carry supply only
set signal_layers M2-M7
set clock_layers M4-M7

# Clock wires are estimated on M5, where the tree is routed. The long buses
# run north to south over the shards, where M7 is the only layer left, so
# vertical signal wires are estimated on M7 and horizontal ones on M4.
set clock_wire_layer M5
set signal_wire_layers {M4 M7}

# scan: the top's own four chains; the shards' chains pass through to their pins
set scan_enable scan_en
set scan_in_ports {scan_in[16] scan_in[17] scan_in[18] scan_in[19]}
set scan_out_ports {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
set scan_exclude {*sync*}

# fences: registers that serve the band's end ports, kept in the end strips
set fence_registers(north) {u_parser.beat0* u_parser.valid0* u_parser.ready* u_parser.config_wait* u_parser.u_gate0.* u_parser.north_*}
set fence_ports(north) {ev_*}
set fence_registers(south) {u_feed.g_output* u_feed.occupancy* u_feed.feed_valid*}
set fence_ports(south) {feed*}
set fence_density 0.62
set keep_out 2.0

# The top's route accepts overflow, and so must the incremental routes of its
# ECO and hold stages, which run in sessions of their own: the hold stage of a
# trial stopped with GRT-0232 at its end.
rename global_route global_route_strict
proc global_route {args} {
    if {"-start_incremental" in $args} {
        lappend args -allow_congestion
    }
    global_route_strict {*}$args
}
