# top ECO on the routed database: repair on extracted wires, route the changes

source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/common/clock.tcl
source flow/celadon_mbo/setup.tcl
source flow/celadon_mbo/fences.tcl
set ::clock_tree_built 1

# The top's route leaves thousands of violations where its wires crowd the
# strip. Routing the nets of all of them again made more (run top-bj: 8,575
# after the ECO's route, then 12,483 and 12,835), so the top takes them up
# again only when few are left, as in the shard's ECO (67 in run shard-al).
rename eco_route_again eco_route_again_every
proc eco_route_again {level top_layer iterations} {
    set report build/$level/reports/eco_drc.rpt
    if {[file exists $report]} {
        set channel [open $report]
        set count [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
        if {$count > 500} {
            puts "eco: $count router violations left, too many to route their nets again"
            return
        }
    }
    eco_route_again_every $level $top_layer $iterations
}
# The repairs work on OpenROAD's extraction of the routed layout (make
# route-parasitics-top, flow/common/extract.tcl). On the router's own, the
# north end's registers stood 141 ps ahead of the strip's where sign-off put
# them 145 ps behind, so a hold repair on it left the event inputs 132 ps
# short at sign-off (a trial on the tree of run top-db).
open_stage $level route
read_spef build/$level/route_rcx.spef
read_constraints $level repair
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The ECO runs on a route with violations too, since hold is repaired only
# here. Its route takes up the nets of the violations again when few are left
# (eco_route_again above); more than that stay as listed router violations.
set eco [eco_begin]

# The tree's balance ran on placement estimates, which left the end
# strips up to 160 ps behind the strip on the extracted wires, and the
# event inputs as far short of hold. The balance's delay chains at their
# units come out again first, where the wires show them late.
read_constraints $level func
trim_end_clocks {north_end south_end} 10
read_constraints $level repair

# Hold is repaired here, on extracted wires, rather than ahead of the
# route, the event inputs first in their own input buffers (a trial's 459
# hold buffers for them left 18,459 router markers in the north end). Ahead
# of the route, the route stage's estimates put the south end's clock run at
# 511 ps, and its repair filled the end strips with delay cells that cost
# 2.3 ns of setup and 2,371 router violations (run top-db). Scan shift
# comes first, on its own constraints, since the other modes cut the
# chain inputs off; delay cells give more delay a site than buffers.
read_constraints $level shift
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]
slow_input_buffers {ev_*} 5
repair_timing -hold -hold_margin 5
read_constraints $level repair
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
adopt_loose_cells
eco_legalize $eco
eco_end $eco $level M7
save_stage $level eco

extract_stage $level eco
read_constraints $level func
report_stage $level eco

# the hold stage repairs on this layout's extraction in OpenROAD
export_layout $level build/$level/eco_export
