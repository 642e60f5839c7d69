# shard views for the top: LEF once, Liberty for one corner a run (VIEW_CORNER)

source flow/common/stage.tcl
source flow/mbo_shard/setup.tcl

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_libraries $level $corner
read_db build/$level/$stage.odb

# The model would count an input driver into every arc, so the views are
# written from the constraints without drivers.
set views_without_drivers 1
read_constraints $level func
if {$stage eq "final"} {
    read_spef build/$level/final/final.spef
} else {
    estimate_parasitics -placement
}

set views build/$level/abstract
file mkdir $views
set name ${level}_[string tolower $corner]
write_timing_model -library_name $name $views/$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
