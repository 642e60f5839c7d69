# scan insertion by odb: swap after the floorplan, stitch after a first placement

# plain flop -> scan twin of the same size and Vt; SDFH has QN only, as DFFHQN
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    return ""
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Registers of other clocks (the TAP on tck) and the synchronizers named in
# exclude stay plain, so that no chain crosses a clock or starts in a crossing.
proc scan_swap {enable_port exclude} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $enable_port]

    set other_clock {}
    foreach clock [all_clocks] {
        if {[get_name $clock] eq "clk"} continue
        foreach cell [all_registers -clock $clock -cells] {
            dict set other_clock [get_full_name $cell] 1
        }
    }

    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        # odb keeps the escapes of the netlist's names, the timer does not
        set skip [dict exists $other_clock [string map {\\ ""} $name]]
        foreach pattern $exclude {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {$skip} {
            incr kept
            continue
        }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        if {$status ne "NONE"} {
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops, $kept kept plain"
    return $swapped
}

# the entries of {inst x y} with the one nearest a port's pin moved to the front
proc nearest_first {entries port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        return $entries
    }
    set box [[lindex $pins 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best 0
    set best_distance ""
    set index 0
    foreach entry $entries {
        lassign $entry inst x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    concat [list [lindex $entries $best]] [lreplace $entries $best $best]
}

# Chains by location: the flops are cut into vertical strips of equal count, one
# chain a strip, and each chain runs up the strip's west half and down its east
# half, so that it starts and ends on the same edge.
proc scan_stitch {in_ports out_ports} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set count [llength $in_ports]
    set total [llength $flops]
    if {$total < $count} {
        error "scan: $total scan flops for $count chains"
    }
    set flops [lsort -integer -index 1 $flops]

    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $flops $first $last]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        # the flops nearest the chain's pins take its two ends
        set up [nearest_first $up [lindex $in_ports $chain]]
        set down [lreverse [nearest_first [lreverse $down] [lindex $out_ports $chain]]]
        set order [concat $up $down]

        set previous [port_net [lindex $in_ports $chain]]
        foreach entry $order {
            set inst [lindex $entry 0]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                $qn connect $previous
            }
        }

        # The chain's last QN takes over the output port; what drove it before
        # (a tie cell in the RTL) is removed once it drives nothing.
        set bterm [$block findBTerm [lindex $out_ports $chain]]
        set old [$bterm getNet]
        if {$old ne "NULL"} {
            $bterm disconnect
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]
                    && [llength [$old getITerms]] == 1} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        $bterm connect $previous
        lappend lengths [llength $order]
    }
    puts "scan: chains of [join $lengths {, }] flops"
    return $lengths
}

# Each chain's run of flops inside a region is put in order along x, so that
# its hops stay short once placement has moved the region's flops after the
# stitch. The run keeps its place in the chain.
proc scan_order_region {in_ports region_name} {
    set block [ord::get_db_block]
    set region [$block findRegion $region_name]
    if {$region eq "NULL"} {
        error "scan: no region $region_name"
    }
    set box [lindex [$region getBoundaries] 0]
    set moved 0
    set saved 0
    foreach port $in_ports {
        # the chain's flops in order
        set flops {}
        set net [port_net $port]
        set seen [dict create]
        while {1} {
            set next ""
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                    set next $inst
                    break
                }
                # an input port buffer stands ahead of the first flop
                if {[$iterm isInputSignal] && [llength $flops] == 0 && [string match BUF* [[$inst getMaster] getName]]} {
                    set next $inst
                }
            }
            if {$next eq "" || [dict exists $seen [$next getName]]} break
            dict set seen [$next getName] 1
            if {[string match SDFH* [[$next getMaster] getName]]} {
                lappend flops $next
                set net [[$next findITerm QN] getNet]
            } else {
                set net [[$next findITerm Y] getNet]
            }
            if {$net eq "NULL"} break
        }

        # runs inside the region, neither at the chain's start nor at its end
        set index 0
        set count [llength $flops]
        while {$index < $count} {
            set inst [lindex $flops $index]
            if {![in_box $box $inst]} {
                incr index
                continue
            }
            set last $index
            while {$last + 1 < $count && [in_box $box [lindex $flops [expr {$last + 1}]]]} {
                incr last
            }
            if {$index > 0 && $last < $count - 1 && $last - $index >= 2} {
                lassign [scan_order_run [lrange $flops $index $last] [lindex $flops $index] \
                    [lindex $flops [expr {$last + 1}]]] length before
                incr moved $length
                set saved [expr {$saved + $before}]
            }
            set index [expr {$last + 1}]
        }
    }
    puts "scan: $moved flops put in order along x in $region_name, whose runs had [format %.0f $saved] um of hops along x"
    return $moved
}

proc in_box {box inst} {
    lassign [$inst getLocation] x y
    expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}
}

# One run: the flops sorted by x, in the direction that leaves the shorter
# hops to the flops around it, then linked from the run's first SI net on.
proc scan_order_run {run first successor} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set entry [[$first findITerm SI] getNet]
    set before 0.0
    set previous_x ""
    foreach inst $run {
        lassign [$inst getLocation] x y
        if {$previous_x ne ""} {
            set before [expr {$before + abs($x - $previous_x) / double($dbu)}]
        }
        set previous_x $x
    }
    set places {}
    foreach inst $run {
        lassign [$inst getLocation] x y
        lappend places [list $inst $x]
    }
    set rising [lmap place [lsort -integer -index 1 $places] { lindex $place 0 }]
    lassign [[[$entry getFirstOutput] getInst] getLocation] entry_x entry_y
    lassign [$successor getLocation] exit_x exit_y
    lassign [[lindex $rising 0] getLocation] low_x low_y
    lassign [[lindex $rising end] getLocation] high_x high_y
    if {abs($entry_x - $high_x) + abs($exit_x - $low_x) < abs($entry_x - $low_x) + abs($exit_x - $high_x)} {
        set rising [lreverse $rising]
    }
    set net $entry
    foreach inst $rising {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set si [$successor findITerm SI]
    $si disconnect
    $si connect $net
    list [llength $run] $before
}
