# Picture of a placed or routed level for the README (make picture)
# Usage: openroad -exit scripts/layout_picture.tcl with LEVEL, STAGE and IMAGE in the environment.

source flow/common/libraries.tcl

set level $::env(LEVEL)
set stage $::env(STAGE)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro [concat $level_macros(mbo_shard) $level_macros(celadon_mbo)] {
    read_lef $lef_dir/$macro.lef
}
if {$level eq "celadon_mbo"} {
    read_lef build/mbo_shard/abstract/mbo_shard.lef
}
read_def build/$level/$stage.def

# A routed level shows its cells by their M1 and, at the top, the M7 runs
# over the shards; other metal is left out.
set options {}
if {[string match final* $stage]} {
    set shown [expr {$level eq "celadon_mbo" ? {M1 M7} : {M1}}]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $shown} {
            lappend options -display_option [list Layers/[$layer getName] false]
        }
    }
}
save_image {*}$options -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 160}] $::env(IMAGE)
