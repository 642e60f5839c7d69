# one shard unit alone: gatesyn tools/unit_synth.tcl MODULE OUT_DIR [PARAMETER=VALUE ...]
#
# A unit's inputs arrive 200 ps after the clock, as from a register and a wire
# in another unit, and its outputs are due 200 ps before the next edge. A unit
# that meets its clock this way cannot set the shard's worst path, so its paths
# no longer slow the rest of the shard when synthesis finds the clock out of
# reach (FLOW-042).

lassign $argv unit out_dir
set parameters [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count $::env(THREADS)
source flow/common/libraries.tcl

foreach lib [cell_liberty SS] {
    read_liberty $lib
}
foreach macro $level_macros(mbo_shard) {
    read_liberty $lib_dir/$macro.lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $level_macros(mbo_shard) {
    read_lef $lef_dir/$macro.lef
}
set_dont_use $synthesis_dont_use

set packages [lsort [glob rtl/*_pkg.sv]]
set sources [lsort [glob rtl/shard_*.sv rtl/mbo_*.sv]]
set rtl_files [concat $packages [lmap file $sources { if {$file in $packages} continue; set file }]]
set parameter_options [concat {*}[lmap parameter $parameters { list -parameter $parameter }]]
set box_options [concat {*}[lmap macro $level_macros(mbo_shard) { list -blackbox $macro }]]
read_rtl -top $unit {*}$parameter_options {*}$box_options $rtl_files

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints of the unit alone
set sdc $out_dir/unit.sdc
set channel [open $sdc w]
puts $channel "create_clock -name clk -period 833 \[get_ports clk\]"
puts $channel "set_clock_uncertainty -setup 25 \[get_clocks clk\]"
puts $channel "set_timing_derate -late 1.05 -cell_delay"
puts $channel "set_timing_derate -late 1.05 -net_delay"
puts $channel "set_input_delay 200 -clock clk \[delete_from_list \[all_inputs\] \[get_ports clk\]\]"
puts $channel "set_output_delay 200 -clock clk \[all_outputs\]"
puts $channel "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs\]"
puts $channel "set_load 4 \[all_outputs\]"
close $channel
read_sdc $sdc

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize
report_results
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 40 -format end > $out_dir/ends.rpt
report_checks -path_count 3 > $out_dir/paths.rpt
