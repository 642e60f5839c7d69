# the band's outline, shared by the shard and the top

set band_aspect 6.0
set band_levels {mbo_shard celadon_mbo}

# Placed cell area over synthesized cell area, both from the cells' LEF sizes
# as the layout check counts them. The shard grows by its scan flops, port
# buffers and repair (1.21 in runs shard-l and shard-n), the top also by its
# channel repeaters and the repair of the paths that cross the shards (1.47
# in run top-v).
set placed_growth(mbo_shard) 1.21
set placed_growth(celadon_mbo) 1.47

# Cell and macro area of a synthesized netlist in um2, from the masters'
# sizes. Instances of the masters in skip are left out.
proc netlist_area {path skip} {
    set db [ord::get_db]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set channel [open $path]
    set text [read $channel]
    close $channel
    set cells 0.0
    set macros 0.0
    set count 0
    foreach {line master} [regexp -all -inline -line {^  (\w+) +\S+ +\($} $text] {
        if {$master in $skip} continue
        if {![info exists size($master)]} {
            set lib_master [$db findMaster $master]
            if {$lib_master eq "NULL"} {
                error "netlist_area: no master $master for $path"
            }
            set size($master) [list [expr {double([$lib_master getWidth]) * [$lib_master getHeight] / $dbu / $dbu}] \
                [$lib_master isBlock]]
        }
        lassign $size($master) area block
        if {$block} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
        incr count
    }
    if {$count == 0} {
        error "netlist_area: no instances in $path"
    }
    list $cells $macros
}

# Each level is sized for its placed area at the target utilization, so
# area = (macros + cells x growth) / utilization. The band holds four shards
# and the top, 4 x shard + top in all, and a band of that area at 6:1 is
# sqrt(area / 6) wide; the shards span it. Returns the width and each level's
# area in um and um2.
proc band_outline {utilization} {
    global band_aspect band_levels placed_growth lef_dir level_macros
    set db [ord::get_db]
    foreach level $band_levels {
        foreach macro $level_macros($level) {
            if {[$db findMaster $macro] eq "NULL"} {
                read_lef $lef_dir/$macro.lef
            }
        }
    }
    set total 0.0
    foreach level $band_levels {
        lassign [netlist_area build/$level/synth/synth.v mbo_shard] cells macros
        set placed [expr {$macros + $cells * $placed_growth($level)}]
        set level_area($level) [expr {$placed / $utilization}]
        puts [format "band: %s cells %.0f um2 x %.2f, macros %.0f um2, area %.0f um2 at %.0f%%" \
            $level $cells $placed_growth($level) $macros $level_area($level) [expr {100 * $utilization}]]
        set copies [expr {$level eq "mbo_shard" ? 4 : 1}]
        set total [expr {$total + $copies * $level_area($level)}]
    }
    set width [snap [expr {sqrt($total / $band_aspect)}] 0.054]
    puts [format "band: %.0f um2 at %.1f:1, %.3f um wide, %.1f um long" $total $band_aspect $width \
        [expr {$total / $width}]]
    list $width $level_area(mbo_shard) $level_area(celadon_mbo)
}
