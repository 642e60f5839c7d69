# clock arrival at each port register against the mean of its clock's registers, at one corner

source flow/common/stage.tcl

set level $::env(SKEW_LEVEL)
set corner $::env(SKEW_CORNER)
set layout $::env(SKEW_LAYOUT)
set out $::env(SKEW_OUT)
set ::clock_tree_built [expr {[info exists ::env(SKEW_IDEAL_CLOCKS)] ? !$::env(SKEW_IDEAL_CLOCKS) : 1}]
file mkdir [file dirname $out]

# layout, views and parasitics
if {[file extension $layout] eq ".def"} {
    read_views $level $corner
    read_def $layout
} else {
    read_libraries $level $corner
    read_db $layout
}
read_constraints $level func
read_spef $::env(SKEW_SPEF)

# Latency of a register's active edge, midway between early and late so that
# the derates do not move it. An ideal clock has none by definition, so its
# pins are not measured: a placed layout's clock net can still show a slow
# late arrival there.
proc edge_latency {pin clock edge edge_time} {
    if {!$::clock_tree_built} {
        return 0.0
    }
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set pattern [expr {$edge eq "rise" ? "\\($clock \\^\\) r (\\S+):(\\S+)" : "\\($clock v\\) r \\S+ f (\\S+):(\\S+)"}]
    if {![regexp $pattern $text -> early late] || ![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    expr {($early + $late) / 2.0 - $edge_time}
}

# Registers at the ends of a port's paths, through buffers and logic alike,
# with 1 where a cell of more than one input lies between. SRAMs count as
# registers. A port that spreads over more than 5000 nets is left as wide,
# and one whose net reaches no cell as unused.
proc port_registers {bterm} {
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [lmap iterm [$net getITerms] {
        if {$forward ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { set iterm } else continue
    }]]} {
        return unused
    }
    set todo [list [list $net 0]]
    set seen [dict create]
    set found [dict create]
    while {[llength $todo]} {
        lassign [lindex $todo 0] net through_logic
        set todo [lrange $todo 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        if {[dict size $seen] > 5000} {
            return wide
        }
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                dict set found [$inst getName] $through_logic
                continue
            }
            set inputs [llength [lmap other [$inst getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL"} { set other } else continue
            }]]
            foreach other [$inst getITerms] {
                if {[$other getNet] eq "NULL" || ($forward ? ![$other isOutputSignal] : ![$other isInputSignal])} continue
                lappend todo [list [$other getNet] [expr {$through_logic || $inputs > 1}]]
            }
        }
    }
    return $found
}

# every register clock pin with its clock and active edge; the flip-flops'
# latencies give each clock's mean, SRAMs, blocks and clock gates being no sinks
set active [dict create]
set sinks [dict create]
set unread [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] rise_time fall_time
    foreach {edge edge_time} [list rise $rise_time fall $fall_time] {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            dict set active [get_full_name $pin] [list $name $edge $edge_time]
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
            set time [edge_latency $pin $name $edge $edge_time]
            if {$time eq ""} {
                dict incr unread $name
                continue
            }
            dict lappend sinks $name $time
        }
    }
}
set mean [dict create]
dict for {name times} $sinks {
    dict set mean $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# clock source ports are no data ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# a row for each register of each data port
set report [open $out w]
puts $report "# level $level corner $corner clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
dict for {name value} $mean {
    set missing [expr {[dict exists $unread $name] ? [dict get $unread $name] : 0}]
    puts $report "# clock $name registers [llength [dict get $sinks $name]] unread $missing mean_ps [format %.2f $value]"
}
puts $report [join {port direction register through_logic clock latency_ps mean_ps skew_ps} "\t"]
foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $port in $clock_ports} continue
    set direction [string tolower [$bterm getIoType]]
    set registers [port_registers $bterm]
    if {$registers in {wide unused}} {
        puts $report [join [list $port $direction $registers - - - - -] "\t"]
        continue
    }
    if {![dict size $registers]} {
        puts $report [join [list $port $direction none - - - - -] "\t"]
        continue
    }
    dict for {register through_logic} $registers {
        set row [list $port $direction $register $through_logic]
        set cell [get_cells $register]
        # A hardened block's own run times the registers behind its pins.
        if {[get_property $cell is_macro] && ![get_property $cell is_memory]} {
            puts $report [join [concat $row block - - -] "\t"]
            continue
        }
        set clock_pins [lmap pin [get_pins -of_objects $cell] {
            if {[dict exists $active [get_full_name $pin]]} { get_full_name $pin } else continue
        }]
        # a clock gate latches its enable against the rising edge at its clock input
        if {![llength $clock_pins] && [get_property $cell is_clock_gate]} {
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
                foreach clock [get_property $pin clocks] {
                    lappend clock_pins [get_full_name $pin]
                    dict set active [get_full_name $pin] \
                        [list [get_name $clock] rise [sta::time_sta_ui [lindex [$clock waveform] 0]]]
                }
            }
        }
        if {[llength $clock_pins] != 1} {
            puts $report [join [concat $row unclocked - - -] "\t"]
            continue
        }
        lassign [dict get $active [lindex $clock_pins 0]] clock edge edge_time
        set time [edge_latency [get_pins [lindex $clock_pins 0]] $clock $edge $edge_time]
        if {$time eq "" || ![dict exists $mean $clock]} {
            puts $report [join [concat $row $clock unread - -] "\t"]
            continue
        }
        set average [dict get $mean $clock]
        puts $report [join [concat $row $clock [format %.2f $time] [format %.2f $average] \
            [format %.2f [expr {$time - $average}]]] "\t"]
    }
}
close $report
puts "port skew $level $corner: $out"
