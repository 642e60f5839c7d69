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
# (CTS-0900), so they leave the net while the tree is built, like the SRAMs'.
set shards [instances_of mbo_shard]
set shard_clocks {}
foreach name $shards {
    set iterm [[$block findInst $name] findITerm clk]
    lappend shard_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
}
set srams [detach_sram_clocks]

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 30
attach_clock_pins $srams BUFx8_ASAP7_75t_L 30 sram_clock

# Each shard hangs on the tree through a buffer at its pin, where its own tree
# (from its slow view) brings its registers to the mean of the top's; the
# balance then evens out what is left, with buffers ahead of whichever side is
# early.
set shard_latency [shard_tree_latency build/mbo_shard/abstract/mbo_shard_ss.lib]
attach_clock_pins $shard_clocks BUFx12f_ASAP7_75t_L [expr {$shard_latency + 30}] shard_clock
set ::clock_tree_built 1
read_constraints $level func
balance_shard_clocks $shards BUFx12f_ASAP7_75t_L 10
global_connect
adopt_loose_cells
detailed_placement

# The budgets' reference register is picked from the arrivals when the
# constraints are read, so they are read again after every change to the tree.
estimate_parasitics -placement
read_constraints $level repair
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
