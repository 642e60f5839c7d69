# ECO rounds on a routed database, for both levels

# An ECO round on a routed database. Repair may change any cell; then the
# unchanged cells are locked while the legalizer places the new and resized
# ones, and only the nets on these are routed again.
proc eco_begin {} {
    set block [ord::get_db_block]
    remove_fillers
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation]]
    }
    global_route -start_incremental
    return $masters
}

proc eco_changed {masters inst} {
    set name [$inst getName]
    expr {![dict exists $masters $name]
        || [dict get $masters $name] ne [list [footprint [$inst getMaster]] [$inst getLocation]]}
}

# ASAP7's threshold flavors of a cell differ only in their implant layers, so
# a swap between them keeps the cell's place and wires. Run shard-ap's ECO
# routed the nets of 809 such swaps again.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}
}

proc eco_legalize {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![eco_changed $masters $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc eco_end {masters level top_layer {iterations 64}} {
    set block [ord::get_db_block]
    set touched [dict create]
    foreach inst [$block getInsts] {
        if {![eco_changed $masters $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc build/$level/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
        -droute_end_iter $iterations
    eco_route_again $level $top_layer $iterations
    filler_placement {FILLER* DECAP*}
    check_placement
}

# A route that ends with violations is taken up again, twice at most, with
# the wires of every net in a violation destroyed first: the shard's ECO of
# run shard-al stopped at 67 violations after 19 rounds, and went on
# between 50 and 150 when only continued. The extraction refuses a layout
# with faults.
proc eco_route_again {level top_layer iterations} {
    set block [ord::get_db_block]
    set report build/$level/reports/eco_drc.rpt
    for {set round 0} {$round < 2} {incr round} {
        if {![file exists $report]} {
            return
        }
        set channel [open $report]
        set text [read $channel]
        close $channel
        set violations [regexp -all -line {^\s*violation type:} $text]
        if {$violations == 0} {
            return
        }
        set nets [dict create]
        foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set nets $name $net
            }
        }
        global_route -start_incremental
        dict for {name net} $nets {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        puts "eco: $violations router violations left, $round: [dict size $nets] of their nets routed again"
        detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer \
            -droute_end_iter $iterations
    }
}

# The scan enable is held constant by case analysis in the repair
# constraints, so no repair there sees the slew of its tree; this one runs
# with the enable free and then restores the constraints.
proc repair_scan_enable_slew {level} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 40
    read_constraints $level repair
}
