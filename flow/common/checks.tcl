# flow checks of one saved stage: its layout (CHECK_PART=layout) or one mode's constraints and slack

source flow/common/stage.tcl

set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set part $::env(CHECK_PART)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Every finding goes to the log and to the part's result file, which ends with
# a line of its own once the part has run through.
set result_path $out_dir/$part.result
set result_channel [open $result_path w]
set failures 0

proc finding {kind check text} {
    puts "[string toupper $kind] $check: $text"
    puts $::result_channel "$kind $check: $text"
    flush $::result_channel
    if {$kind eq "fail"} {
        incr ::failures
    }
}

proc fail {check text} { finding fail $check $text }
proc pass {check text} { finding pass $check $text }
proc note {check text} { finding note $check $text }

proc finish {} {
    puts $::result_channel "end $::failures"
    close $::result_channel
    puts "flow check $::level $::stage $::part: $::failures failed"
    exit [expr {$::failures > 0}]
}

# a few names of a longer list, for one line of the log
proc some {names {count 5}} {
    set shown [lrange $names 0 [expr {$count - 1}]]
    if {[llength $names] > $count} {
        lappend shown "and [expr {[llength $names] - $count}] more"
    }
    join $shown ", "
}

# Inputs first: every missing one fails. Without the database or the mode's
# constraints the part stops there.
if {$stage eq "final"} {
    set database [setting CHECK_DB build/$level/final.odb]
    set spef [setting CHECK_SPEF build/$level/final/final.spef]
    set spef_required 1
} else {
    set database [setting CHECK_DB build/$level/$stage.odb]
    set spef [setting CHECK_SPEF build/$level/$stage.spef]
    set spef_required 0
}
set pending_path [setting CHECK_PENDING signoff/pending]
set blocking [list database $database]
set needed [list open-items $pending_path]
if {$part eq "layout"} {
    # The final database is the ECO's, so the ECO's router report counts.
    set drc_stage [expr {$stage eq "final" ? "eco" : $stage}]
    set drc_report [setting CHECK_DRC build/$level/reports/${drc_stage}_drc.rpt]
    lappend needed drc $drc_report
} else {
    set mode $part
    set sdc [setting CHECK_SDC constraints/$level/modes/$mode.sdc]
    lappend blocking constraints $sdc
    if {$spef_required} {
        lappend needed parasitics $spef
    }
}
foreach {check path} $needed {
    if {![file exists $path]} {
        fail $check "$path is missing"
    }
}
set stopped 0
foreach {check path} $blocking {
    if {![file exists $path]} {
        fail $check "$path is missing"
        set stopped 1
    }
}
if {$stopped} {
    finish
}

# Open items by key. A listed router violation count or slack is the worst
# that the item allows, so a layout that gets worse still fails.
set pending {}
if {[file exists $pending_path]} {
    set channel [open $pending_path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^([^#\s]\S*)\s*(.*)$} $line -> key text]} {
            dict set pending $key $text
        }
    }
    close $channel
}

set ::clock_tree_built 1
read_libraries $level SS
read_db $database
set block [ord::get_db_block]

if {$part eq "layout"} {

    # placement of cells and macros
    set unplaced {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            lappend unplaced [$inst getName]
        }
    }
    if {[llength $unplaced]} {
        fail placement "[llength $unplaced] instances unplaced: [some $unplaced]"
    }

    # The legality report is JSON, one "sources" entry a fault under each
    # category of fault.
    set placement_report $out_dir/placement.rpt
    file delete $placement_report
    if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
        set faults {}
        if {[file exists $placement_report]} {
            set channel [open $placement_report]
            set category ""
            foreach line [split [read $channel] \n] {
                if {[regexp {^"(\w+)": \{"description"} $line -> category]} continue
                if {[string match {*"sources":*} $line]} {
                    dict incr faults $category
                }
            }
            close $channel
        }
        set count [tcl::mathop::+ 0 {*}[dict values $faults]]
        set kinds [join [lmap {category number} $faults { list $category $number }] ", "]
        fail placement "check_placement found $count faults ($kinds) in $placement_report: $message"
    } else {
        pass placement "[llength [$block getInsts]] instances legal"
    }

    # Macros are checked against the die and each other as well, since the
    # legality check looks at standard cells in rows. A macro past the core's
    # rows is legal but noted.
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set outside {}
    set past_core {}
    set past_most 0
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend outside [$inst getName]
        }
        set past [tcl::mathfunc::max 0 [expr {[$core xMin] - [$box xMin]}] [expr {[$core yMin] - [$box yMin]}] \
            [expr {[$box xMax] - [$core xMax]}] [expr {[$box yMax] - [$core yMax]}]]
        if {$past > 0} {
            lappend past_core [$inst getName]
            set past_most [expr {max($past_most, $past)}]
        }
    }
    set overlapping {}
    for {set first 0} {$first < [llength $macros]} {incr first} {
        set box [[lindex $macros $first] getBBox]
        for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
            set other [[lindex $macros $second] getBBox]
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
                && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                lappend overlapping "[[lindex $macros $first] getName]/[[lindex $macros $second] getName]"
            }
        }
    }
    if {[llength $outside]} {
        fail macros "[llength $outside] of [llength $macros] macros reach outside the die: [some $outside]"
    }
    if {[llength $overlapping]} {
        fail macros "[llength $overlapping] macro pairs overlap: [some $overlapping]"
    }
    if {![llength $outside] && ![llength $overlapping]} {
        pass macros "[llength $macros] macros inside the die, none overlapping"
    }
    if {[llength $past_core]} {
        note macros [format "%d macros reach up to %.3f um past the core rows: %s" [llength $past_core] \
            [expr {double($past_most) / $dbu}] [some $past_core]]
    }

    # supply pins and the grid
    set open_pins {}
    set wrong_nets {}
    set supply_nets {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[$net getSigType] ni {POWER GROUND} || ![$net isSpecial]} {
                lappend wrong_nets "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
            }
        }
    }
    if {[llength $open_pins]} {
        fail supply "[llength $open_pins] supply pins unconnected: [some $open_pins]"
    }
    if {[llength $wrong_nets]} {
        fail supply "[llength $wrong_nets] supply pins on nets that are not supply nets: [some $wrong_nets]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            lappend supply_nets [$net getName]
        }
    }
    if {![llength $supply_nets]} {
        fail supply "no supply nets"
    }
    foreach name [lsort $supply_nets] {
        set grid_report $out_dir/grid_$name.rpt
        file delete $grid_report
        if {[catch {check_power_grid -net $name -error_file $grid_report} message]} {
            set faults 0
            if {[file exists $grid_report]} {
                set channel [open $grid_report]
                set faults [llength [regexp -all -inline -line {^\s*\S.*$} [read $channel]]]
                close $channel
            }
            fail supply "$name not joined to its grid everywhere, $faults report lines in $grid_report: $message"
        } else {
            pass supply "$name joined to its grid"
        }
    }
    if {![llength $open_pins] && ![llength $wrong_nets]} {
        pass supply "every supply pin of [llength [$block getInsts]] instances on a supply net"
    }

    # Every signal net with two or more terminals has wire.
    set unrouted {}
    set routed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        } else {
            incr routed
        }
    }
    if {[llength $unrouted]} {
        fail routing "[llength $unrouted] nets with two or more terminals have no wire: [some $unrouted]"
    } else {
        pass routing "$routed nets routed"
    }

    # The router lists each violation left at the end of the route as a line
    # "violation type: ..." with indented lines of sources and boxes below it,
    # and leaves the file empty when none is left.
    if {![file exists $drc_report]} {
        finish
    }
    set channel [open $drc_report]
    set violations 0
    set unparsed {}
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string match "violation type:*" $line]} {
            incr violations
        } elseif {[string trim $line] ne "" && ![string is space [string index $line 0]]} {
            lappend unparsed $number
        }
    }
    close $channel
    if {[llength $unparsed]} {
        fail drc "[llength $unparsed] lines of $drc_report not understood, first at line [lindex $unparsed 0]"
    }
    set key flow_route_violations_$level
    if {$violations > 0} {
        if {![dict exists $pending $key]} {
            fail drc "$violations router violations in $drc_report; not listed as $key in $pending_path"
        } elseif {![regexp {([0-9,]+) router violations} [dict get $pending $key] -> listed]} {
            fail drc "$violations router violations in $drc_report; $key in $pending_path gives no count"
        } elseif {$violations > [string map {, {}} $listed]} {
            fail drc "$violations router violations in $drc_report, more than the $listed listed as $key"
        } else {
            note drc "$violations router violations in $drc_report, open item $key in $pending_path ($listed listed)"
        }
    } elseif {![llength $unparsed]} {
        pass drc "0 router violations in $drc_report"
        if {[dict exists $pending $key]} {
            note drc "$key in $pending_path is listed, but no router violation is left"
        }
    }

    finish
}

# one mode: constraints, endpoints and slack at the slow corner

# Extracted parasitics come before the constraints, since the port budgets
# count from the clock arrival that the constraints measure as they are read;
# estimates come after them, as in the flow's own stages.
source $platform_dir/setRC.tcl
set extracted [file exists $spef]
if {$extracted} {
    read_spef $spef
}

# Object queries are counted while the constraints are read, -quiet ones too.
# Only queries made by the constraint files themselves count, not those inside
# procs that the files call, which may look for objects that are optional.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs}
set empty_queries {}
set query_count 0
foreach query $queries {
    rename ::$query ::flow_check_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set result [uplevel 1 [list ::flow_check_QUERY {*}$args]]
        if {[info level] == 1} {
            incr ::query_count
            if {![llength $result]} {
                set frame [info frame -1]
                set place [expr {[dict exists $frame file] ? "[dict get $frame file]:[dict get $frame line]" : $::sdc}]
                lappend ::empty_queries "$place QUERY $args"
            }
        }
        return $result
    }]
}

# False paths are kept aside, so that the endpoints that they leave untimed
# can be told from those that no constraint reaches.
set false_paths {}
rename ::set_false_path ::flow_check_set_false_path
proc ::set_false_path {args} {
    lappend ::false_paths $args
    uplevel 1 [list ::flow_check_set_false_path {*}$args]
}

set read_failed [catch {read_sdc $sdc} message]

foreach query [concat $queries set_false_path] {
    rename ::$query {}
    rename ::flow_check_$query ::$query
}

if {$read_failed} {
    fail constraints "$sdc stopped: $message"
    finish
}
foreach query $empty_queries {
    fail constraints "mode $mode: query matched 0 objects: $query"
}
if {![llength $empty_queries]} {
    pass constraints "mode $mode: $query_count queries, each matched"
}

if {$extracted} {
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Slack at the slow corner, the only one read. A negative slack may be listed
# as an open item under the key that is printed, whose text gives the worst
# setup and hold figures allowed ("setup -11.9 ps", "hold -21.0 ps").
set key flow_slack_${level}_$mode
set listed [dict exists $pending $key]
set negative 0
foreach {side label} {max setup min hold} {
    set slack [worst_slack -$side]
    if {$slack > 1e20} {
        fail slack "mode $mode: no $label path is timed"
        continue
    }
    set paths $out_dir/$mode.$label.rpt
    report_checks -path_delay $side -group_path_count 5 > $paths
    set figure [format "mode %s: worst %s slack %.1f ps at SS, parasitics %s (%s)" $mode $label $slack \
        $parasitics $paths]
    if {$slack >= 0} {
        pass slack $figure
        continue
    }
    incr negative
    if {$listed} {
        if {![regexp "$label (-\[0-9.\]+) ps" [dict get $pending $key] -> bound]} {
            fail slack "$figure; $key in $pending_path gives no $label figure"
        } elseif {$slack < $bound - 0.05} {
            fail slack "$figure, worse than the $bound ps listed as $key"
        } else {
            note slack "$figure, open item $key in $pending_path ($bound ps listed)"
        }
    } else {
        fail slack "$figure; not listed as $key in $pending_path"
    }
}
if {$listed && !$negative} {
    note slack "mode $mode: $key in $pending_path is listed, but setup and hold are met"
}

# Unconstrained endpoints, first as the mode stands and then without its false
# paths. The timer's list also holds data pins that only a set_max_delay
# times, and inputs that drive nothing: an endpoint fails only if it still has
# no setup slack once the false paths are gone.
proc unconstrained_endpoints {path} {
    check_setup -unconstrained_endpoints -verbose > $path
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set count 0
    set names {}
    foreach line $lines {
        if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} continue
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            lappend names $name
        } elseif {[string trim $line] ne ""} {
            error "unparsed line in $path: $line"
        }
    }
    if {$count != [llength $names]} {
        error "$path counts $count endpoints and lists [llength $names]"
    }
    return $names
}

if {[catch {
    set before [unconstrained_endpoints $out_dir/$mode.unconstrained.rpt]
    foreach arguments $false_paths {
        set points {}
        set sides {}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            set option [lindex $arguments $index]
            if {$option in {-setup -hold}} {
                lappend sides $option
            } elseif {[regexp {^-(rise_|fall_)?(from|through|to)$} $option]} {
                lappend points $option [lindex $arguments [incr index]]
            } elseif {$option eq "-comment"} {
                incr index
            }
        }
        if {$sides eq "-hold"} continue
        unset_path_exceptions {*}$sides {*}$points
    }
    set after [unconstrained_endpoints $out_dir/$mode.unconstrained_without_false_paths.rpt]
} message]} {
    fail endpoints "mode $mode: $message"
    finish
}

set idle_inputs {}
set untimed {}
set delay_only 0
foreach name $after {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        lappend untimed $name
    } elseif {![string match */* $name] && [get_property $pin direction] eq "input"} {
        lappend idle_inputs $name
    } elseif {[get_property $pin slack_max] eq "INF"} {
        lappend untimed $name
    } else {
        incr delay_only
    }
}
set cut [expr {[llength $before] - [llength $after]}]
if {[llength $untimed]} {
    fail endpoints "mode $mode: [llength $untimed] unconstrained endpoints: [some $untimed]"
} else {
    pass endpoints "mode $mode: every endpoint constrained; $cut left untimed by false paths, $delay_only timed by a path delay alone"
}
if {[llength $idle_inputs]} {
    note endpoints "mode $mode: [llength $idle_inputs] inputs drive nothing: [some $idle_inputs]"
}

finish
