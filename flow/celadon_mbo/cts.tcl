# top clock tree, then repair against the propagated clock

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/celadon_mbo/setup.tcl
source flow/celadon_mbo/fences.tcl
open_stage $level place
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]

# The tree builder cannot reach the shards' clock pins inside their abstracts
# (CTS-0900), so they leave the net while the tree is built and hang on its
# root afterwards, each through a buffer of its own at the pin.
set shard_clocks {}
foreach name [instances_of mbo_shard] {
    set iterm [[$block findInst $name] findITerm clk]
    lappend shard_clocks $name $iterm
    $iterm disconnect
}

set srams [detach_sram_clocks]

# Clock wires are estimated on M5 (19 ohm/um), where the tree is routed,
# instead of the platform's 51 ohm/um average.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 30
attach_sram_clocks $srams BUFx8_ASAP7_75t_L 30

set root [[$block findBTerm clk] getNet]
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
foreach {name iterm} $shard_clocks {
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $buffer_master ${name}_clock]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
}

# The top's registers are balanced against the shards' own trees: whichever
# side comes out earlier gets buffers ahead of it, the top's tree at its root
# or each shard at its clock pin.
set ::clock_tree_built 1
read_constraints $level func
balance_shard_clocks [lmap {name iterm} $shard_clocks { set name }] BUFx12f_ASAP7_75t_L 10
global_connect
adopt_loose_cells
detailed_placement

# The budgets' reference register is picked from the arrivals when the
# constraints are read, so they are read again after every change to the tree.
estimate_parasitics -placement
read_constraints $level func
repair_timing -setup
repair_timing -hold -hold_margin 10

# hold buffers can leave slow edges behind them, on port nets most of all
repair_design
adopt_loose_cells
detailed_placement
check_placement

estimate_parasitics -placement
read_constraints $level func
report_stage $level cts
save_stage $level cts
