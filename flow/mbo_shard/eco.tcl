# shard ECO on the routed database: repair on extracted wires, route the changes

source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/common/clock.tcl
source flow/mbo_shard/setup.tcl
# Output ports driven straight from a register or a gate get a buffer beside
# the pin: the scan stitch hangs a chain's last flop on its scan_out port
# after the ports were buffered (scan_out[0], [2] and [3] in run shard-am's
# sign-off). The inverters behind QN-only port registers count as buffers.
proc buffer_bare_outputs {buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set master [[[$driver getInst] getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} continue
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports [$bterm getName]] -location [list $x $y] \
            -buffer_name port_output_buffer -net_name port_output
        incr added
    }
    puts "eco: $added output ports buffered"
}

set ::clock_tree_built 1
open_stage $level route
read_stage_parasitics $level route
read_constraints $level func
set_routing_layers -signal $signal_layers -clock $clock_layers

set eco [eco_begin]

# Port registers that the routed tree reaches early get a buffer ahead of them.
delay_port_registers [port_registers] BUFx4_ASAP7_75t_L 12 3 0
read_constraints $level repair

# Slew first, so that the timing repair below sees the slew buffers: placed
# after it, they stood on the worst paths (a BUFx2 into 31 fF, run shard-ar).
# Slew on the extracted wires, with a margin: run shard-am's sign-off found
# 18 pins over 0.32 ns at SS, scan inputs at the ends of long chain hops
# among them, where the flow's own timing saw two. Then the scan outputs
# that the stitch left without a buffer.
repair_design -slew_margin 40

# The scan enable's tree is held constant by case analysis in these
# constraints, so its slew goes unseen: 12 of its pins were over 0.32 ns at
# SS in sign-off (run shard-ao). It is repaired with the enable free.
repair_scan_enable_slew $level
# Repair here only upsizes and buffers: allowed to size down and remove
# buffers as well, it resized 37,167 cells and routed 31,241 nets again in a
# trial of the chains in bands (the route had ended at -88.5 ps).
repair_timing -setup -skip_pin_swap -skip_size_down -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin 5

# Input ports whose registers the routed tree reaches after the mean keep a
# hold miss when their setup is short too (-17.9 ps at ten ports, run
# shard-aj). Hold is fixed at their setup's cost: a setup miss is one of
# frequency, a hold miss is not.
repair_timing -hold -hold_margin 0 -allow_setup_violations

# The repairs above resize cells of the scan enable's tree, whose slew the
# case analysis hides from them: a BUFx8 at the head of 24 enable pins came
# out as a BUFx2, and sign-off found 54 pins over 0.32 ns at SS (run
# shard-bq). The tree is repaired once more with the enable free, last.
repair_scan_enable_slew $level

buffer_bare_outputs BUFx4_ASAP7_75t_L
eco_legalize $eco
eco_end $eco $level M6
flow_hook eco_routed $level $platform_dir/rcx_patterns.rules
save_stage $level eco

extract_stage $level eco
read_constraints $level func
report_stage $level eco
