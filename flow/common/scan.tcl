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
