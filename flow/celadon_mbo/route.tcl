# top routing on M2 to M7

source flow/common/stage.tcl
source flow/celadon_mbo/setup.tcl
source flow/celadon_mbo/fences.tcl
set ::clock_tree_built 1
open_stage $level cts shift
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir build/$level/reports
# Over the shards only M7 is open, and only along the band. A route that
# still overflows goes on, so that the rest of the flow and sign-off see a
# whole layout.
#
# The clock's runs over the shards set the end strips' and far shards' clock
# arrival, which the tree was balanced to. Routed among the buses, the south
# end's run over u_shard1 took 497 um (run top-db) and 609 um (a trial on the
# same tree) for 313 um, and its delay in the flow's extraction went from
# 118 ps to 574 ps. So these runs are routed first, and kept near their
# shortest length.
set clock_runs {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
    set span 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x1 y1
        set span [expr {max($span, abs($x1 - $x0) + abs($y1 - $y0))}]
    }
    if {$span > 250 * $dbu} {
        lappend clock_runs [$net getName] [expr {round(1.05 * $span / $dbu + 10)}]
    }
}
puts "route: [expr {[llength $clock_runs] / 2}] clock runs over the shards routed first"
flow_hook route_first $level $clock_runs
global_route -allow_congestion -congestion_report_file build/$level/reports/congestion.rpt

# Setup only ahead of the detailed route. Hold waits for the ECO, on
# extracted wires: here the estimates priced the south end's clock run at
# 511 ps, and the hold repair filled the end strips with delay cells that cost
# 2.3 ns of setup and left 2,371 router violations (run top-db); without it
# the same tree routed with none.
#
# The repair is kept off hold by cutting the hold checks out for its call:
# one that padded hold along with setup put 4,010 delay cells into the
# strip and the north end on these estimates, and the route then left 8,346
# violations there (run top-dc).
estimate_parasitics -global_routing
global_route -start_incremental
read_constraints $level repair
set_false_path -hold -to [all_clocks]
repair_timing -setup
unset_path_exceptions -hold -to [all_clocks]
adopt_loose_cells
detailed_placement
global_route -end_incremental

detailed_route -output_drc build/$level/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
filler_placement {FILLER* DECAP*}
check_placement

# saved ahead of extraction, which drops the router's patches
save_stage $level route

# The platform gives M8 and M9 no resistance, which stops the grid's drop
# analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_stage $level route
read_constraints $level func
report_stage $level route

# the ECO repairs on this layout's extraction in OpenROAD
export_layout $level build/$level/route_export
