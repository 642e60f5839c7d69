# Extraction of a level's exported DEF in OpenROAD, for the repairs of the
# stage after it: DEF and SPEF are given as LAYOUT_DEF and LAYOUT_SPEF.
#
# The router's own extraction read the top's clock runs over the shards far
# faster than sign-off's: the north end's registers 375 ps after the clock's
# port against 845 ps (run top-dc's route). OpenRCX on the same rules, with
# the kit's cut resistances that the platform's LEF leaves at zero, gives
# sign-off's parasitics to the byte.

source flow/common/libraries.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set level $::env(LAYOUT_LEVEL)
foreach macro $level_macros($level) {
    read_lef $lef_dir/$macro.lef
}
if {$level eq "celadon_mbo"} {
    read_lef build/mbo_shard/abstract/mbo_shard.lef
}
read_def $::env(LAYOUT_DEF)

# ohms per cut
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(LAYOUT_SPEF)
