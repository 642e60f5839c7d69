# synthesis of one level: gatesyn tools/synth.tcl LEVEL RTL_LIST OUT_DIR

lassign $argv level rtl_list out_dir
file mkdir $out_dir
set_thread_count $::env(THREADS)
source flow/common/libraries.tcl

# libraries, slow corner
foreach lib [cell_liberty SS] {
    read_liberty $lib
}
foreach macro $level_macros($level) {
    read_liberty $lib_dir/$macro.lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $level_macros($level) {
    read_lef $lef_dir/$macro.lef
}
set_dont_use $synthesis_dont_use

# sources
set rtl_files [split [string trim [read [set list_channel [open $rtl_list]]]] \n]
close $list_channel
set declared {}
foreach source_file $rtl_files {
    set text [read [set source_channel [open $source_file]]]
    close $source_channel
    lappend declared {*}[regexp -all -inline -line {^\s*module\s+(\w+)} $text]
}

# The SRAM models and, at the top, the hardened shard stay instances.
set boxes {}
foreach macro $level_macros($level) {
    if {$macro in $declared} { lappend boxes $macro }
}
if {$level ne "mbo_shard" && "mbo_shard" in $declared} {
    lappend boxes mbo_shard
}
set box_options [concat {*}[lmap box $boxes { list -blackbox $box }]]
read_rtl -top $level {*}$box_options $rtl_files

# Registers stay as written, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir constraints -read_dir /opt/signoff constraints/$level/modes/func.sdc

# instantiated clock gates stay, also those that are always on
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/stages
report_results
report_checks -path_count 20 -format end > $out_dir/ends.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
write_netlist $out_dir/synth.v
