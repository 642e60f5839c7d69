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

# The end strips' registers hang on the channel repeaters that placement put
# on the clock's way to them. While the tree builder saw them, it padded the
# strip's tree to their branch's estimate: the strip's registers came at 600
# to 970 ps with up to 264 ps of skew, and the ends 220 ps before them (runs
# top-bo, top-bu). Without them the strip's tree took 276 to 296 ps with 20 ps
# of skew (run top-bw). So their branches leave the clock while the strip's
# tree is built.
set clock_net [[$block findBTerm clk] getNet]
set end_branches {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend end_branches $iterm
    }
}
if {[llength $end_branches] != 2} {
    error "cts: [llength $end_branches] buffers on the clock's way to the end strips, expected 2"
}
# A register of an end that the repeaters' split left on the clock net
# itself joins its end's branch.
foreach iterm $end_branches {
    set end_net [[[$iterm getInst] findITerm Y] getNet]
    set group "NULL"
    foreach load [$end_net getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getGroup] ne "NULL"} {
            set group [[$load getInst] getGroup]
        }
    }
    foreach load [$clock_net getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getGroup] eq $group} {
            $load disconnect
            $load connect $end_net
        }
    }
    $iterm disconnect
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 30

# Each end's branch starts from the root's net through a driver at the
# strip's edge, so that a sharp edge goes over the shard to the channel's
# repeater, on M7 at double spacing; then the ends get trees of their own,
# below their clock gates too. The balance below evens out the ends against
# the strip. Their wires take the next width of the layers' width tables,
# five times the least: the kit's rules bar widths at an even multiple of
# the least (M4.W.3 to M7.W.3), which the double width of the earlier rule
# was. Wider, a run over u_shard1 also has less than its 4.0 kohm (244 ps at
# SS in sign-off's extraction of run top-ca, against 146 ps on the estimates
# that the balance below works on).
create_ndr -name clock_run -width {M4:M5 0.12 M6:M7 0.16} -spacing {M4:M7 *2}
set dbu [$block getDbUnitsPerMicron]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        set root_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
set strip_box [lindex [[$block findRegion strip] getBoundaries] 0]
set end_nets {}
# The runs go up on M7 midway between two of the grid's M7 straps (at 2.0
# and 3.024 um in every 10 um): the north run's repeater stood at x = 2.1 um
# under a strap, and its route went 62 um along the strip's edge on M6 to
# find a track and back (434 um for 310, 232 ps at SS in sign-off).
foreach iterm $end_branches {
    set repeater [$iterm getInst]
    lassign [$repeater getLocation] x y
    set x [expr {($x / (10 * $dbu)) * 10 * $dbu + round(7.0 * $dbu)}]
    $repeater setLocation $x $y
    set edge [expr {$y < [$strip_box yMin] ? [$strip_box yMin] + round(0.5 * $dbu) : [$strip_box yMax] - round(1.0 * $dbu)}]
    set driver [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] [$repeater getName]_clock_driver]
    $driver setLocation $x $edge
    $driver setPlacementStatus PLACED
    set trunk [odb::dbNet_create $block [$repeater getName]_clock_trunk]
    $trunk setSigType CLOCK
    assign_ndr -ndr clock_run -net [$trunk getName]
    [$driver findITerm A] connect $root_net
    [$driver findITerm Y] connect $trunk
    $iterm connect $trunk
    set end_net [[$repeater findITerm Y] getNet]
    lappend end_nets [$end_net getName]
    foreach load [$end_net getITerms] {
        set gate [$load getInst]
        if {[$load isInputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
            lappend end_nets [[[$gate findITerm GCLK] getNet] getName]
        }
    }
}
clock_tree_synthesis -clk_nets $end_nets -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 30
attach_clock_pins $srams BUFx8_ASAP7_75t_L 30 sram_clock

# Each shard hangs on the tree through a buffer at its pin, where its own tree
# (from its slow view) brings its registers to the mean of the top's; the
# balance then evens out what is left, with buffers ahead of whichever group
# is early.
set shard_latency [shard_tree_latency build/mbo_shard/abstract/mbo_shard_ss.lib]
attach_clock_pins $shard_clocks BUFx12f_ASAP7_75t_L [expr {$shard_latency + 30}] shard_clock

# Each shard's pin buffer stands in the rows that its clock pin faces. A far
# shard's pin faces a channel, and a driver at the strip's edge sends its
# clock over the inner shard on M7 at double width and spacing. Left to the
# legalizer, u_shard0's buffer went back to the strip and drove 424 um of
# wire at the default rule, with a slew of 0.73 ns at the pin (run top-bl).
set step [expr {round(($keep_out + 0.3) * $dbu)}]
foreach name $shards {
    set inst [$block findInst $name]
    set iterm [$inst findITerm clk]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set sign [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? -1 : 1}]
    $buffer setLocation $x [expr {$y + $sign * $step}]
    set inner ""
    foreach other $shards {
        set other_box [[$block findInst $other] getBBox]
        if {$sign < 0 && [$other_box yMax] < $y && $y - [$other_box yMax] < 12 * $dbu} { set inner $other_box }
        if {$sign > 0 && [$other_box yMin] > $y && [$other_box yMin] - $y < 12 * $dbu} { set inner $other_box }
    }
    if {$inner eq ""} continue
    set edge [expr {$sign < 0 ? [$inner yMin] - $step : [$inner yMax] + $step}]
    set driver [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [get_pins [$buffer getName]/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($edge) / $dbu}]] \
        -buffer_name ${name}_clock_driver -net_name ${name}_clock_run]
    set driver [$block findInst [get_full_name $driver]]
    set run [[$driver findITerm Y] getNet]
    $run setSigType CLOCK
    assign_ndr -ndr clock_run -net [$run getName]
    puts "clock: $name is clocked over the inner shard from [$driver getName] on [$run getName]"
}
set ::clock_tree_built 1
read_constraints $level func
global_connect
adopt_loose_cells
balance_band_clocks $root_net $shards $shard_latency {north_end south_end} BUFx12f_ASAP7_75t_L 10
global_connect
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
