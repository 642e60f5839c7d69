# fences of the top: port registers in the end strips, repeaters in the channels

# name without the netlist's escapes, as the patterns are written
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

# The registers named by patterns, the logic between the end's input ports
# and the next registers, and the logic that serves only them: a cell joins
# when every load of its outputs is a member or a port of ports, and a member
# or such a port lies somewhere in its fan-in, or it drives such ports alone.
# That takes in the tready logic, the output stages' muxes, the fence gates
# and next-state logic that mixes a member's value with the strip's signals
# over several cells, and leaves the logic that feeds them from the strip
# alone where it is. A cell fed by input ports alone counts as in the cone,
# so that an inverter of rst_n that serves only a fence gate stands beside it
# rather than in the strip, a crossing earlier on the reset's path. A cell
# whose inputs all come from members joins too, even when the strip uses it:
# left in the strip, a gate that synthesis shared between both sides
# (ready | valid0 for the pending count and for the BIST drain) made the
# end's own path cross the band and back.
proc fence_members {patterns ports} {
    set block [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict set members $inst 1
                break
            }
        }
    }
    if {[dict size $members] == 0} {
        error "fence_members: nothing matches $patterns"
    }
    set end_ports {}
    foreach bterm [$block getBTerms] {
        foreach pattern $ports {
            if {[string match $pattern [$bterm getName]]} {
                dict set end_ports [$bterm getName] 1
            }
        }
    }

    set registers [dict size $members]

    # the logic that the end's inputs reach before a register
    set front {}
    foreach name [dict keys $end_ports] {
        set net [[$block findBTerm $name] getNet]
        if {$net ne "NULL" && [[$block findBTerm $name] getIoType] eq "INPUT"} {
            lappend front $net
        }
    }
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![$iterm isInputSignal] || [dict exists $members $inst]} continue
                if {[$master isBlock] || [$master isSequential]} continue
                dict set members $inst 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }

    # cells with a member or an end input port in their fan-in
    set reached {}
    set front {}
    foreach inst [dict keys $members] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend front [$iterm getNet]
            }
        }
    }
    foreach name [dict keys $end_ports] {
        set bterm [$block findBTerm $name]
        if {[$bterm getNet] ne "NULL" && [$bterm getIoType] eq "INPUT"} {
            lappend front [$bterm getNet]
        }
    }
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [dict exists $reached $inst]} continue
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential]} continue
                dict set reached $inst 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }

    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [$block getInsts] {
            if {[dict exists $members $inst]} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            set loads 0
            set outside 0
            set port_loads 0
            set inputs 0
            set from_members 0
            set from_ports 0
            set fed 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[$iterm isOutputSignal]} {
                    foreach load [$net getITerms] {
                        if {[$load getInst] eq $inst} continue
                        incr loads
                        if {![dict exists $members [$load getInst]]} { incr outside }
                    }
                    foreach bterm [$net getBTerms] {
                        incr loads
                        incr port_loads
                        if {![dict exists $end_ports [$bterm getName]]} { incr outside }
                    }
                } elseif {[$iterm isInputSignal]} {
                    incr inputs
                    set member_input 0
                    foreach driver [$net getITerms] {
                        if {[$driver isOutputSignal] && [dict exists $members [$driver getInst]]} { set member_input 1 }
                    }
                    foreach bterm [$net getBTerms] {
                        if {[dict exists $end_ports [$bterm getName]]} { set member_input 1 }
                        if {[$bterm getIoType] eq "INPUT"} { incr from_ports }
                    }
                    incr from_members $member_input
                    set fed [expr {$fed || $member_input}]
                }
            }
            set in_cone [expr {$fed || [dict exists $reached $inst] || ($inputs > 0 && $from_ports == $inputs)}]
            if {($loads > 0 && $outside == 0 && ($in_cone || $port_loads == $loads)) || ($inputs > 0 && $from_members == $inputs)} {
                dict set members $inst 1
                set grown 1
            }
        }
    }
    puts "fence: [dict size $members] cells for $patterns, $registers of them matched"
    dict keys $members
}

# a fence over a channel, the band's width between two shards; the cells
# named in members move into it under the middle of their loads and join it
proc channel_fence {name north_shard south_shard members} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set low [[[$block findInst $south_shard] getBBox] yMax]
    set high [[[$block findInst $north_shard] getBBox] yMin]
    set group [make_fence $name [lmap value [list [$die xMin] $low [$die xMax] $high] {
        expr {double($value) / $dbu}
    }] {}]
    foreach member $members {
        set inst [$block findInst $member]
        set x_sum 0
        set count 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            incr x_sum $x
            incr count
        }
        $inst setLocation [expr {$x_sum / max($count, 1)}] [expr {($low + $high) / 2}]
        $group addInst $inst
    }
}

# an exclusive region over one box (um) with its group
proc make_fence {name box members} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    return $group
}

# Repair and port buffers join no group, and the legalizer would give a loose
# cell any free rows, up to a shard and a half away. So before each
# legalization every loose cell joins the fence that it stands in. One over a
# shard joins its driver's fence: given the nearest fence instead, the buffers
# that repair strings along a wire over a shard went to both sides of it in
# turn, and the wire crossed the shard up to eight times.
proc adopt_loose_cells {} {
    set block [ord::get_db_block]
    set spans {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend spans [list [lindex [$region getGroups] 0] [$box yMin] [$box yMax]]
        }
    }
    set adopted {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] eq "NONE"} continue
        lassign [$inst getLocation] x y
        set nearest ""
        set best ""
        foreach span $spans {
            lassign $span group low high
            set distance [expr {$y < $low ? $low - $y : ($y >= $high ? $y - $high : 0)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $group
            }
        }
        if {$best > 0} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set driver [[$iterm getNet] getFirstDriverInst]
                if {$driver ne "NULL" && $driver ne "" && [$driver getGroup] ne "NULL"} {
                    set nearest [$driver getGroup]
                    lassign [$driver getLocation] x y
                    $inst setLocation $x $y
                }
                break
            }
        }
        $nearest addInst $inst
        dict incr adopted [$nearest getName]
    }
    set use {}
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set area 0.0
        foreach inst [[lindex [$region getGroups] 0] getInsts] {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
        lappend use [format "%s %.0f%%" [$region getName] \
            [expr {100 * $area / (double([$box dx]) * [$box dy])}]]
    }
    puts "fence: loose cells joined [expr {[dict size $adopted] ? $adopted : 0}]; fences filled [join $use {, }]"
}

# One repeater in a channel for every net that runs from beyond one of its
# shards to beyond the other: no cell can stand over a shard, so without it
# the wire crosses both unbuffered. The channel lies between the shards
# north and south (instance names), and the repeater stands in it halfway
# across between the driver and the middle of the far loads, in the channel's
# fence.
#
# The wire into the repeater also gets a driver of the same cell beside its
# source, in the source's fence, unless the source is a port buffer, whose
# branches port_branches makes. Repair otherwise met the slew limit on these
# wires with buffers over the shard, which then went back to the ends of the
# wire: the crossings of the worst paths carried six buffers, 100 to 150 ps
# more than a driver and a repeater. Repair leaves the driver, the repeater
# and the wire between them alone, and may still buffer the far loads.
proc channel_repeaters {north_shard south_shard channel cell} {
    set block [ord::get_db_block]
    set group [lindex [[$block findRegion $channel] getGroups] 0]
    set dbu [$block getDbUnitsPerMicron]
    set north_box [[$block findInst $north_shard] getBBox]
    set south_box [[$block findInst $south_shard] getBBox]
    set north [$north_box yMax]
    set south [$south_box yMin]
    set middle [expr {([$north_box yMin] + [$south_box yMax]) / 2.0 / $dbu}]
    set die [$block getDieArea]
    set end_north [expr {[$die yMax] - $north < $south - [$die yMin]}]

    set crossings {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
        set driver ""
        set source ""
        set loads {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            set pin "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                set driver $y
                set driver_x $x
                set source [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                lappend loads [list pin $pin $x $y]
            }
        }
        foreach bterm [$net getBTerms] {
            set pin_box [$bterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set y [$pin_box yMin]
            if {[$bterm getIoType] eq "INPUT"} {
                set driver $y
                set driver_x $x
                set source ""
            } else {
                lappend loads [list port [$bterm getName] $x $y]
            }
        }
        if {$driver eq "" || ![llength $loads]} continue
        if {$driver >= $north} {
            set far [lmap load $loads { if {[lindex $load 3] <= $south} { set load } else { continue } }]
        } elseif {$driver <= $south} {
            set far [lmap load $loads { if {[lindex $load 3] >= $north} { set load } else { continue } }]
        } else {
            continue
        }
        if {[llength $far]} {
            lappend crossings [list $driver_x $far $source]
        }
    }

    set drivers 0
    foreach crossing $crossings {
        lassign $crossing driver_x far source
        set x_sum 0.0
        set pins {}
        foreach load $far {
            lassign $load kind pin x
            set x_sum [expr {$x_sum + $x}]
            lappend pins [expr {$kind eq "pin" ? [get_pins $pin] : [get_ports $pin]}]
        }
        # The repeater stands over the end strip's side of the wire, so that
        # the wire runs along in the middle strip, whose rows are many, and
        # comes down over the shards on M7 straight above its end. Halfway
        # between the two, as before, half of each wire's run along the band
        # fell to the end strip, whose few rows overflowed (run top-bh).
        # A wire whose far loads spread (the reset, the selects) keeps its
        # repeater halfway, as its branches run along the end strip anyway.
        set far_x [expr {$x_sum / [llength $far]}]
        set far_xs [lmap load $far { lindex $load 2 }]
        if {[tcl::mathfunc::max {*}$far_xs] - [tcl::mathfunc::min {*}$far_xs] > 20 * $dbu} {
            set x [expr {($driver_x + $far_x) / 2.0 / $dbu}]
        } else {
            set x [expr {(($driver >= $north) == $end_north ? $driver_x : $far_x) / double($dbu)}]
        }
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $middle] \
            -buffer_name ${channel}_repeater -net_name ${channel}_wire]
        $group addInst [$block findInst [get_full_name $buffer]]

        # driver at the source
        if {$source eq "" || [$source getGroup] eq "NULL" || [port_buffer $source]} continue
        lassign [$source getLocation] source_x source_y
        set input [get_pins [get_full_name $buffer]/A]
        set driver [insert_buffer -buffer_cell $cell -load_pins $input \
            -location [list [expr {double($source_x) / $dbu}] [expr {double($source_y) / $dbu}]] \
            -buffer_name ${channel}_driver -net_name ${channel}_drive]
        set driver [$block findInst [get_full_name $driver]]
        [$source getGroup] addInst $driver
        set repeater [$block findInst [get_full_name $buffer]]
        foreach inst [list $driver $repeater] {
            $inst setDoNotTouch 1
        }
        [[$driver findITerm Y] getNet] setDoNotTouch 1
        incr drivers
    }
    puts "fence: [llength $crossings] repeaters between $north_shard and $south_shard, $drivers drivers"
}

# One stage in a channel for every pin of the far shard whose wire crosses
# the near shard to the strip: the far shard's pins face the channel, and
# without a stage there the slew repair put its buffers in the channel for
# them. In CI's build of commit 6bd50cf (run top-ck) it put 2,123 there for
# u_shard0's ret_data and cmd_data pins, clustered over 21 um at the middle
# of the band, so each pin's wire ran along the channel on M6 to its buffer:
# 35.8 mm of M6 in a 7 um channel and 92,276 of the route's 120,655
# violations. Here each stage stands at its pin's x, so the pin's wire drops
# straight into the channel and the far wire leaves it on M7 at the same x.
# An output pin's stage (out_cell) drives the wire to the strip; an input
# pin's stage (in_cell) drives the pin alone, and is fed by a driver of
# out_cell in the source's fence, at the pin's x and the source's y, so that
# the wire between them runs straight. Repair leaves the
# stages, the pins' short wires and the drivers' long wires alone;
# crossing_receivers then ends the output stages' wires.
proc shard_pin_stages {far_shard near_shard channel out_cell in_cell} {
    set block [ord::get_db_block]
    set group [lindex [[$block findRegion $channel] getGroups] 0]
    set dbu [$block getDbUnitsPerMicron]
    set far_inst [$block findInst $far_shard]
    set near_box [[$block findInst $near_shard] getBBox]
    set channel_box [lindex [[$block findRegion $channel] getBoundaries] 0]
    set middle [expr {([$channel_box yMin] + [$channel_box yMax]) / 2.0 / $dbu}]
    # the strip lies beyond the near shard, on the side away from the channel
    set strip_south [expr {[$near_box yMax] <= [$channel_box yMin]}]

    set outputs 0
    set inputs 0
    set drivers 0
    foreach shard_iterm [$far_inst getITerms] {
        set net [$shard_iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        if {[[$shard_iterm getMTerm] getName] eq "clk"} continue
        lassign [$shard_iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            error "shard_pin_stages: no shape for $far_shard/[[$shard_iterm getMTerm] getName]"
        }
        set shard_pin [get_pins "$far_shard/[[$shard_iterm getMTerm] getName]"]
        set loads {}
        set crosses 0
        set source ""
        foreach iterm [$net getITerms] {
            if {$iterm eq $shard_iterm} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            if {$strip_south ? $y < [$near_box yMin] : $y > [$near_box yMax]} {
                set crosses 1
            }
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
            } elseif {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        foreach bterm [$net getBTerms] {
            set y [[$bterm getBBox] yMin]
            if {$strip_south ? $y < [$near_box yMin] : $y > [$near_box yMax]} {
                set crosses 1
            }
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [get_ports [$bterm getName]]
            }
        }
        if {!$crosses} continue
        set location [list [expr {double($pin_x) / $dbu}] $middle]
        set name [string map {[ _ ] _} [[$shard_iterm getMTerm] getName]]
        if {[$shard_iterm isOutputSignal]} {
            if {![llength $loads]} continue
            set stage [insert_buffer -buffer_cell $out_cell -load_pins $loads -location $location \
                -buffer_name ${far_shard}_${name}_stage -net_name ${far_shard}_${name}_far]
            set stage [$block findInst [get_full_name $stage]]
            $group addInst $stage
            $stage setDoNotTouch 1
            $net setDoNotTouch 1
            incr outputs
        } else {
            set stage_pin [insert_buffer -buffer_cell $in_cell -load_pins $shard_pin -location $location \
                -buffer_name ${far_shard}_${name}_stage -net_name ${far_shard}_${name}_pin]
            set stage_name [get_full_name $stage_pin]
            set stage [$block findInst $stage_name]
            $group addInst $stage
            [[$stage findITerm Y] getNet] setDoNotTouch 1
            incr inputs
            if {$source eq "" || [$source getGroup] eq "NULL" || [port_buffer $source]} {
                $stage setDoNotTouch 1
                continue
            }
            set driver [insert_buffer -buffer_cell $out_cell -load_pins [get_pins $stage_name/A] \
                -location [fence_location [[$source getGroup] getRegion] $pin_x [lindex [$source getLocation] 1]] \
                -buffer_name ${far_shard}_${name}_driver -net_name ${far_shard}_${name}_far]
            set driver [$block findInst [get_full_name $driver]]
            [$source getGroup] addInst $driver
            $stage setDoNotTouch 1
            $driver setDoNotTouch 1
            [[$driver findITerm Y] getNet] setDoNotTouch 1
            incr drivers
        }
    }
    puts "fence: $far_shard pins across $near_shard: $outputs output stages, $inputs input stages, $drivers drivers in $channel"
}

# the location (um) in a fence's region at x and y (dbu), y kept a micron
# inside the region
proc fence_location {region x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [lindex [$region getBoundaries] 0]
    set y [expr {min(max($y, [$box yMin] + $dbu), [$box yMax] - $dbu)}]
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# A receiver at the far end of every wire that leaves a channel's stage or
# repeater over a shard: of cell, in the fence where the loads stand, at the
# stage's x and the mean y of the loads there; the clock's repeaters are left
# to the tree. Put on the fence's edge next to the shard, the receivers and
# the south channel's drivers, 1,339 cells, stood in the strip's south rows
# beside u_shard2's pin wires, and the detailed route left 19,206 of its
# 27,657 violations in the strip's southmost 20 um (trial top-cn). Without it the slew repair met the
# limit on these wires with chains of buffers, which can stand nowhere over a
# shard and so went back into the channel: in run top-cm, with the pin
# stages, 2,121 of them in the north channel and 993 in the south, 1,335
# driving one another along the channel, and the global route had 88,185
# gcell edges short. The wire from the stage to its receivers is left alone
# by repair, which may still buffer the loads behind a receiver.
proc crossing_receivers {channel cell} {
    set block [ord::get_db_block]
    set channel_region [$block findRegion $channel]
    set channel_box [lindex [$channel_region getBoundaries] 0]
    set regions {}
    foreach region [$block getRegions] {
        if {$region eq $channel_region} continue
        set box [lindex [$region getBoundaries] 0]
        lappend regions [list $region [$box yMin] [$box yMax]]
    }
    set clock_net [[$block findBTerm clk] getNet]
    set receivers 0
    set wires 0
    foreach inst [[lindex [$channel_region getGroups] 0] getInsts] {
        set name [plain_name $inst]
        if {![string match *_stage* $name] && ![string match *_repeater* $name]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net isDoNotTouch]} continue
        # the clock's repeaters toward the end strips are the tree's
        if {[[$inst findITerm A] getNet] eq $clock_net} continue
        lassign [$inst getLocation] x y
        set far {}
        set far_y {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            lassign [[$iterm getInst] getLocation] load_x load_y
            foreach entry $regions {
                lassign $entry region low high
                if {$load_y >= $low && $load_y < $high} {
                    dict lappend far $region [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
                    dict lappend far_y $region $load_y
                    break
                }
            }
        }
        foreach bterm [$net getBTerms] {
            set load_y [[$bterm getBBox] yMin]
            foreach entry $regions {
                lassign $entry region low high
                if {$load_y >= $low && $load_y <= $high} {
                    dict lappend far $region [get_ports [$bterm getName]]
                    dict lappend far_y $region $load_y
                    break
                }
            }
        }
        if {![dict size $far]} continue
        dict for {region pins} $far {
            set ys [dict get $far_y $region]
            set mean_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            set receiver [insert_buffer -buffer_cell $cell -load_pins $pins \
                -location [fence_location $region $x $mean_y] \
                -buffer_name ${channel}_receiver -net_name ${channel}_received]
            set receiver [$block findInst [get_full_name $receiver]]
            [lindex [$region getGroups] 0] addInst $receiver
            $receiver setDoNotTouch 1
            incr receivers
        }
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        incr wires
    }
    puts "fence: $receivers receivers on $wires wires from $channel"
}

# a buffer that an input port drives
proc port_buffer {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
            return 1
        }
    }
    return 0
}

# Ports whose wires cross two shards: the reset pin reaches each end's
# synchronizer and fence gates through that end's channel repeater, and each
# feed's tready reaches the strip's copy of the stage count. Left to repair,
# such a wire had three weak buffers in front of its driver and three cells in
# the channel, which cost the feeds' tvalid gates 75 ps and tready 84 ps. So
# the port buffer drives cells of the given type beside itself instead: one
# for each channel repeater and one for the loads of its own fence. The
# repeaters become the given cell too, and repair leaves the branches alone.
proc port_branches {port cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set bterm [$block findBTerm $port]

    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    foreach iterm [$port_buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_net [$iterm getNet]
        }
    }
    set fence [$port_buffer getGroup]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$port_buffer getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    set own {}
    set branches {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [get_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"]
        set group [$inst getGroup]
        if {$group ne "NULL" && [$group getName] in {north_channel south_channel}} {
            lappend branches [list [$group getName] $inst $pin]
        } else {
            lappend own $pin
        }
    }

    foreach branch $branches {
        lassign $branch channel repeater pin
        set driver [insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
            -buffer_name ${port}_${channel}_driver -net_name ${port}_${channel}_wire]
        set driver [$block findInst [get_full_name $driver]]
        $fence addInst $driver
        $repeater swapMaster $master
        foreach inst [list $driver $repeater] {
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
        }
    }
    if {[llength $own]} {
        set driver [insert_buffer -buffer_cell $cell -load_pins $own -location $location \
            -buffer_name ${port}_driver -net_name ${port}_wire]
        $fence addInst [$block findInst [get_full_name $driver]]
    }
    $port_net setDoNotTouch 1
    puts "fence: [llength $branches] branches from $port"
}

# Each feed bit's output stage stands under its pin. The three stage
# registers of a bit (u_feed.g_output[F].g_stage[E].value[B], bit 256 being
# tlast) are moved to the x of pin feedF_tdata[B], in the row the placer gave
# them; then, for some rounds, every other cell of the group whose moved
# neighbours all belong to one pin follows them (the shift muxes, the
# incoming muxes, the inverters to the pins). The detailed placement
# legalizes them. The stages' other inputs are the feed buffers' read data
# and the bypass message, which come down from the strip east of the pins:
# left to the placer, each stage sat between its pin and those wires, and
# the south end's east part, whose horizontal tracks overflowed, held three
# cells in five (runs top-bf, top-bg, top-bh).
proc align_feed_stages {group_name rounds} {
    set block [ord::get_db_block]
    set group [$block findGroup $group_name]
    if {$group eq "NULL"} {
        error "align_feed_stages: no group $group_name"
    }
    set pin_x [dict create]
    set home [dict create]
    set registers 0
    foreach inst [$group getInsts] {
        if {![regexp {^u_feed\.g_output\[(\d)\]\.g_stage\[\d\]\.value\[(\d+)\]} [plain_name $inst] -> feed bit]} continue
        set port [expr {$bit == 256 ? "feed${feed}_tlast" : "feed${feed}_tdata\[$bit\]"}]
        if {![dict exists $pin_x $port]} {
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL"} {
                error "align_feed_stages: no port $port"
            }
            set box [$bterm getBBox]
            dict set pin_x $port [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        dict set home $inst $port
        incr registers
    }
    if {$registers == 0} {
        error "align_feed_stages: no stage register in $group_name"
    }
    set followers 0
    for {set round 0} {$round < $rounds} {incr round} {
        set joining {}
        foreach inst [$group getInsts] {
            if {[dict exists $home $inst]} continue
            set ports {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour ne $inst && [dict exists $home $neighbour]} {
                        dict set ports [dict get $home $neighbour] 1
                    }
                }
                foreach bterm [$net getBTerms] {
                    if {[dict exists $pin_x [$bterm getName]]} {
                        dict set ports [$bterm getName] 1
                    }
                }
            }
            if {[dict size $ports] == 1} {
                lappend joining $inst [lindex [dict keys $ports] 0]
            }
        }
        foreach {inst port} $joining {
            dict set home $inst $port
            incr followers
        }
    }
    dict for {inst port} $home {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {[dict get $pin_x $port] - [[$inst getMaster] getWidth] / 2}] $y
    }
    puts "align_feed_stages: $registers stage registers and $followers other cells under [dict size $pin_x] pins"
}

# The arrival of a group's registers at their clock pins, averaged
proc group_clock_mean {group} {
    set sum 0.0
    set count 0
    foreach inst [$group getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set arrival [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
            if {[finite $arrival]} {
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "clock: no clocked register in [$group getName]"
    }
    expr {$sum / $count}
}

# a chain of count buffers ahead of load pins (STA pins) at a place in um,
# joined to a group
proc clock_delay_chain {pins count buffer_cell location group prefix} {
    set block [ord::get_db_block]
    for {set added 0} {$added < $count} {incr added} {
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
            -buffer_name ${prefix}_clock_delay -net_name ${prefix}_clock_delay]
        set buffer [$block findInst [get_full_name $buffer]]
        if {$group ne "NULL"} {
            $group addInst $buffer
        }
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        set pins [get_pins [$buffer getName]/A]
    }
}

# An end's registers in balancing units: those behind a clock gate count as
# the gate's unit, the others as their clock net's. Returns unit name ->
# {mean arrival, STA pins where a delay goes}.
proc end_clock_units {group} {
    set arrivals [dict create]
    set pins [dict create]
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set arrival [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
            if {![finite $arrival]} continue
            set gate ""
            set up $net
            while {[$up getFirstOutput] ne "NULL"} {
                set driver [[$up getFirstOutput] getInst]
                set kind [[$driver getMaster] getName]
                if {[string match ICG* $kind]} {
                    set gate $driver
                    break
                }
                if {![string match BUF* $kind]} break
                set up [[$driver findITerm A] getNet]
            }
            if {$gate ne ""} {
                set unit [$gate getName]
                dict set pins $unit [list [get_pins [$gate getName]/CLK]]
            } else {
                set unit [$net getName]
                dict lappend pins $unit [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
            dict lappend arrivals $unit $arrival
        }
    }
    set units [dict create]
    dict for {unit values} $arrivals {
        dict set units $unit [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [dict get $pins $unit]]
    }
    return $units
}

# The band's clock groups are the strip's registers, each shard's (its pin's
# arrival plus the tree of its slow view) and each end's units. A round puts
# buffers ahead of every group that is early against the latest: the strip
# behind the root's net, leaving out the heads of the ends' and the shards'
# branches there, a shard at its pin, an end's unit at its gate or ahead of
# its registers. About 20 ps are counted for each buffer, so that a round
# falls short rather than overshoots.
proc balance_band_clocks {root_net shards latency ends buffer_cell tolerance {rounds 10}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set strip [$block findGroup strip]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set means [dict create strip [group_clock_mean $strip]]
        foreach name $shards {
            dict set means $name [expr {[clock_arrival [get_pins $name/clk]] + $latency}]
        }
        set unit_pins [dict create]
        set unit_group [dict create]
        foreach name $ends {
            set group [$block findGroup $name]
            dict for {unit entry} [end_clock_units $group] {
                lassign $entry mean pins
                dict set means $unit $mean
                dict set unit_pins $unit $pins
                dict set unit_group $unit $group
            }
        }
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set early [dict filter $means script {name mean} {expr {$latest - $mean > $tolerance}}]
        puts [format "clock: round %d, strip %.1f ps, latest %.1f ps, %d of %d groups early" \
            $round [dict get $means strip] $latest [dict size $early] [dict size $means]]
        if {[dict size $early] == 0} break

        # heads of the other branches on the root's net
        set heads {}
        foreach name $shards {
            set net [[[$block findInst $name] findITerm clk] getNet]
            while {$net ne $root_net && [$net getFirstOutput] ne "NULL"} {
                set head [[$net getFirstOutput] getInst]
                set net [[$head findITerm A] getNet]
            }
            if {$net eq $root_net} {
                lappend heads $head
            }
        }
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal] && [string match *_clock_driver [[$iterm getInst] getName]]} {
                lappend heads [$iterm getInst]
            }
        }

        dict for {name mean} $early {
            set count [expr {max(1, int(($latest - $mean) / 20.0))}]
            if {$name eq "strip"} {
                set pins {}
                foreach iterm [$root_net getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getInst] ni $heads} {
                        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                    }
                }
                set anchor [[$root_net getFirstOutput] getInst]
                set group $strip
            } elseif {$name in $shards} {
                set pins [get_pins $name/clk]
                set anchor [[[[[$block findInst $name] findITerm clk] getNet] getFirstOutput] getInst]
                set group [$anchor getGroup]
            } else {
                set pins [dict get $unit_pins $name]
                set anchor [[ord::get_db_block] findInst [get_full_name [get_property [lindex $pins 0] instance]]]
                set group [dict get $unit_group $name]
            }
            lassign [$anchor getLocation] x y
            clock_delay_chain $pins $count $buffer_cell [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                $group [regsub -all {[^A-Za-z0-9_]} $name _]
        }
    }
}

# Delay chains that the tree's balance put ahead of an end's units come out
# again, a buffer at a time from the unit's side, while the unit stays later
# than the strip by more than the tolerance. The loads of a buffer taken out
# move to its input's net. Returns the number taken out.
proc trim_end_clocks {ends tolerance {rounds 4}} {
    set block [ord::get_db_block]
    set removed 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set target [group_clock_mean [$block findGroup strip]]
        set trimmed 0
        foreach name $ends {
            dict for {unit entry} [end_clock_units [$block findGroup $name]] {
                lassign $entry mean pins
                set excess [expr {$mean - $target - $tolerance}]
                if {$excess <= 0} continue
                set count [expr {max(1, int($excess / 20.0))}]
                set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
                for {set taken 0} {$taken < $count} {incr taken} {
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL" || ![string match *_clock_delay* [[$driver getInst] getName]]} break
                    set buffer [$driver getInst]
                    set input [[$buffer findITerm A] getNet]
                    foreach load [$net getITerms] {
                        if {[$load isInputSignal]} {
                            $load disconnect
                            $load connect $input
                        }
                    }
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $net
                    if {[$input getWire] ne "NULL"} {
                        odb::dbWire_destroy [$input getWire]
                    }
                    set net $input
                    incr trimmed
                }
            }
        }
        puts [format "clock: trim round %d, strip %.1f ps, %d chain buffers taken out" $round $target $trimmed]
        incr removed $trimmed
        if {$trimmed == 0} break
    }
    return $removed
}

# Hold on the event inputs: each port's own input buffer becomes a delay cell
# of about the delay that its port's hold misses by, in the buffer's place, so
# that the north end's rows, full of the event pins' wires, take no new cells.
# Returns the number swapped. Run with the constraints whose hold counts.
proc slow_input_buffers {patterns margin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            if {[get_property $port direction] ne "input"} continue
            set paths [find_timing_paths -from $port -path_delay min]
            if {![llength $paths]} continue
            set slack [get_property [lindex $paths 0] slack]
            if {$slack >= $margin} continue
            set net [[$block findBTerm [get_full_name $port]] getNet]
            set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
            if {[llength $loads] != 1} continue
            set buffer [[lindex $loads 0] getInst]
            if {![string match BUF* [[$buffer getMaster] getName]]} continue
            set need [expr {$margin - $slack}]
            set cell [expr {$need < 45 ? "HB1xp67_ASAP7_75t_R" : $need < 80 ? "HB2xp67_ASAP7_75t_R" \
                : $need < 130 ? "HB3xp67_ASAP7_75t_R" : "HB4xp67_ASAP7_75t_R"}]
            $buffer swapMaster [$db findMaster $cell]
            incr swapped
        }
    }
    puts "hold: $swapped input buffers became delay cells"
    return $swapped
}
