# shard surroundings and derates

# drivers and loads
# Every input is driven by a repeater of the top in the channel next to the inner edge,
# so a BUFx4 stands for it, the clock included. Outputs see such a repeater and a few
# microns of M7, about 4 fF. The timing views are written without the drivers, because
# the model would count the driver into every arc.
if {![info exists views_without_drivers] || !$views_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
