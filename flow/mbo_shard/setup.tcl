# shard settings used by several stages

set level mbo_shard

set target_utilization 0.63
set core_margin 1.08

# signals up to M6, pins on M5 at the inner (south) edge
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5

# Clock wires are estimated on M5 (19 ohm/um), where the tree is routed,
# instead of the platform's 51 ohm/um average.
set clock_wire_layer M5

# scan
set scan_enable scan_en
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_exclude {*sync*}

# Port registers stand at their pins: the shard keeps only 150 ps of each cycle
# on its side of a port, which a register across the block cannot meet. The
# buffers and inverters between a register and its pin (the inverter behind a
# QN-only scan flop, and what timed placement adds) go with it, and the
# detailed placement then legalizes them in the rows by the edge.
proc port_register_chain {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set chain {}
    while {[llength $chain] < 8} {
        if {[$bterm getIoType] eq "OUTPUT"} {
            set pin [$net getFirstOutput]
        } else {
            set loads [lmap iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { set iterm } else continue
            }]
            set pin [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
        }
        if {$pin eq "NULL"} {
            return {}
        }
        set inst [$pin getInst]
        lappend chain $inst
        if {[[$inst getMaster] isSequential]} {
            return $chain
        }
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
        }]
        set outputs [lmap iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
        }]
        # An input may pass a gate with other inputs, such as its synchronous
        # reset, on its way in; an output is followed back through single-input
        # cells only.
        if {[llength $outputs] != 1 || ([$bterm getIoType] eq "OUTPUT" && [llength $inputs] != 1)} {
            return {}
        }
        set net [[lindex [expr {[$bterm getIoType] eq "OUTPUT" ? $inputs : $outputs}] 0] getNet]
    }
    return {}
}

proc place_port_registers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]

    # Chains are stacked row by row in columns 2 um wide, so that the legalizer
    # only has to shift them along a row.
    set column_width [expr {2 * $dbu}]
    set placed {}
    set stacked [dict create]
    # A chain's last register may also be a functional port register, which
    # then stays at that port's pin.
    set scan_ports {}
    set other_ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in $::scan_out_ports} {
            lappend scan_ports $bterm
        } else {
            lappend other_ports $bterm
        }
    }
    set claimed [dict create]
    foreach bterm [concat $other_ports $scan_ports] {
        if {[$bterm getIoType] ni {INPUT OUTPUT}} continue
        set chain [port_register_chain $bterm]
        if {![llength $chain] || [dict exists $claimed [lindex $chain end]]} continue
        dict set claimed [lindex $chain end] 1
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set column [expr {$x / $column_width}]
        foreach inst $chain {
            set level [expr {[dict exists $stacked $column] ? [dict get $stacked $column] : 0}]
            dict set stacked $column [expr {$level + 1}]
            # the first and last columns keep clear of the tap cells at the row ends
            set column_x [expr {max([$core xMin] + $column_width, min($column * $column_width, [$core xMax] - 2 * $column_width))}]
            $inst setLocation $column_x [expr {[$core yMin] + $level * $row_height}]
            $inst setPlacementStatus PLACED
            lappend placed $inst
        }
    }
    puts "boundary: [llength $placed] cells placed beside their pins, [dict size $stacked] columns"
    return $placed
}

# the register of every port that has one at its pin
proc port_registers {} {
    set registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set chain [port_register_chain $bterm]
        if {[llength $chain]} {
            lappend registers [lindex $chain end]
        }
    }
    lsort -unique $registers
}

# An output keeps 150 ps beside its pin, which a small register and inverter
# use up by themselves, so the cells of every output's chain take size 4 of
# their kind. Buffers and inverters go to LVT, as SLVT ones are barred.
proc size_output_chains {} {
    set db [ord::get_db]
    set sized 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        foreach inst [port_register_chain $bterm] {
            if {![regexp {^(SDFH|INV|BUF)x[0-9a-z]+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind vt]} continue
            if {$kind ne "SDFH"} {
                set vt L
            }
            set master [$db findMaster ${kind}x4_ASAP7_75t_$vt]
            if {$master ne "NULL" && $master ne [$inst getMaster]} {
                # a wider cell has to be legalized again beside its neighbours
                $inst swapMaster $master
                if {[$inst getPlacementStatus] eq "LOCKED"} {
                    $inst setPlacementStatus PLACED
                }
                incr sized
            }
        }
    }
    puts "boundary: $sized cells on output chains sized up"
}

# Nets from the input ports to their registers. Their hold is repaired only on
# the routed and extracted layout, since the budgets' reference register is
# picked anew from each stage's arrivals: hold buffers put in earlier stayed
# after the reference had moved, and cost their inputs 80 ps of setup.
proc input_chain_nets {} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set chain [port_register_chain $bterm]
        if {![llength $chain]} continue
        lappend nets [[$bterm getNet] getName]
        foreach inst [lrange $chain 0 end-1] {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [[$iterm getNet] getName]
                }
            }
        }
    }
    get_nets [lsort -unique $nets]
}
