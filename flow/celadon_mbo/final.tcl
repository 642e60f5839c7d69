# top hand-off: database, DEF, netlist and parasitics of the last stage

source flow/common/stage.tcl
source flow/celadon_mbo/setup.tcl
set ::clock_tree_built 1
open_stage $level eco
save_final $level eco
