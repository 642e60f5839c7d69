# procs shared by the stages of both levels

source flow/common/libraries.tcl

# views of one corner (SS or FF); the top also reads the shard's abstract
proc read_views {level corner} {
    global tech_lef cell_lefs lef_dir lib_dir level_macros
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $level_macros($level) {
        read_lef $lef_dir/$macro.lef
    }
    if {$level eq "celadon_mbo"} {
        read_lef build/mbo_shard/abstract/mbo_shard.lef
    }
    read_libraries $level $corner
}

# timing views alone, for a stage that reads a database
proc read_libraries {level corner} {
    global lib_dir level_macros
    foreach lib [cell_liberty $corner] {
        read_liberty $lib
    }
    foreach macro $level_macros($level) {
        read_liberty $lib_dir/$macro.lib
    }
    if {$level eq "celadon_mbo"} {
        read_liberty build/mbo_shard/abstract/mbo_shard_[string tolower $corner].lib
    }
}

# A mode's constraints, wire estimates and barred cells. The repair steps read
# the func and bist modes merged, which sign-off does not judge, so those
# constraints stand beside the modes.
proc read_constraints {level mode} {
    global platform_dir layout_dont_use
    if {$mode eq "repair"} {
        read_sdc constraints/$level/repair.sdc
    } else {
        read_sdc constraints/$level/modes/$mode.sdc
    }
    source $platform_dir/setRC.tcl

    # The platform's averages are replaced where a level routes a kind of wire
    # on layers of its own, and each read of the constraints restores them.
    if {[info exists ::clock_wire_layer]} {
        set_wire_rc -clock -layer $::clock_wire_layer
    }
    if {[info exists ::signal_wire_layers]} {
        set_wire_rc -signal -layers $::signal_wire_layers
    }
    set_dont_use $layout_dont_use
    flow_hook constraints $level $mode
}

# A hook is a procedure hook_NAME that the file named by FLOW_HOOKS may
# define; the flow runs on without it. Returns whether one ran.
proc flow_hook {name args} {
    if {[info commands ::hook_$name] eq ""} {
        return 0
    }
    ::hook_$name {*}$args
    return 1
}

# a value rounded up to a step of the site grid
proc snap {value step} {
    expr {round(ceil($value / $step - 1e-6)) * $step}
}

# instance names of one master, in natural order
proc instances_of {master_name} {
    lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        $inst getName
    }]
}

# width and height of a master in um
proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# a stage starts from the database of the one before
proc open_stage {level stage {mode func}} {
    read_libraries $level SS
    read_db build/$level/$stage.odb
    read_constraints $level $mode
}

proc save_stage {level stage} {
    write_db build/$level/$stage.odb
    write_def build/$level/$stage.def
}

# The hand-off copies the last stage, with a netlist that leaves out the cells
# without logic, and its parasitics.
proc save_final {level stage} {
    set folder build/$level/final
    export_layout $level $folder
    write_db build/$level/final.odb
    write_db $folder/final.odb
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $folder/final.v
    file delete $folder/final.spef
    if {[file exists build/$level/$stage.spef]} {
        file copy -force build/$level/$stage.spef $folder/final.spef
    }
}

# The layout's DEF as sign-off reads it. This ends the session's use of the
# database, so a stage calls it last.
proc export_layout {level folder} {
    file mkdir $folder

    # A net that keeps a port's name after the scan stitch moved the port off
    # it (the tied-low scan outputs of the RTL) would be written as a second
    # driver of that port.
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$block findNet $name]
        if {$net ne "NULL" && $net ne [$bterm getNet]} {
            $net rename ${name}_unstitched
            puts "final: net $name renamed, as port $name is on [[$bterm getNet] getName]"
        }
    }
    # The fences only steer placement. OpenROAD's check_placement stops on a
    # database with them (a vector index out of range on the top's), so the
    # hand-off leaves them out.
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
    write_def $folder/final.def
}

# parasitics of the routed metal, kept beside the stage's database. A layout
# with shorts is refused by the extraction (the top's first routes); its
# timing then goes on with placement estimates, and no SPEF is written.
proc extract_stage {level stage} {
    global platform_dir
    file delete build/$level/$stage.spef
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
        puts "extract: $message"

        # The extraction refuses a route with shorts. Those are the router's
        # violations, which fail or are listed on their own, and the wires
        # still time better than placement estimates, so we keep them.
        if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules \
                        -allow_connection_faults} message]} {
            puts "extract: $message"
            puts "extract: no parasitics for $level $stage, timing goes on with placement estimates"
            estimate_parasitics -placement
            return
        }
        puts "extract: parasitics of $level $stage kept despite the connection faults above"
    }
    write_spef build/$level/$stage.spef
    read_spef build/$level/$stage.spef
}

# the parasitics of a stage, or placement estimates where it has none
proc read_stage_parasitics {level stage} {
    if {[file exists build/$level/$stage.spef]} {
        read_spef build/$level/$stage.spef
    } else {
        puts "parasitics: build/$level/$stage.spef missing, timing with placement estimates"
        estimate_parasitics -placement
    }
}

proc report_stage {level stage} {
    set reports build/$level/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 20 -format end > $reports/$stage.ends.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 10 > $reports/$stage.hold.rpt
    report_design_area > $reports/$stage.area.rpt
    set summary [format "%s %s: wns %.1f ps, tns %.1f ps, hold %.1f ps" $level $stage \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    puts $summary
    set channel [open $reports/$stage.summary w]
    puts $channel $summary
    close $channel
}

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}
