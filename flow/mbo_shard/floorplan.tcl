# shard floorplan: outline, banks, reorder buffer, pins, taps, scan flops

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/band.tcl
source flow/mbo_shard/setup.tcl

read_views $level SS
read_verilog build/$level/synth/synth.v
link_design $level
read_constraints $level func

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270

# macros by master
set banks [instances_of fakeram_256x128]
set reorder [instances_of fakeram7_64x256]
if {[llength $banks] != 12 || [llength $reorder] != 2} {
    error "floorplan: expected 12 banks and 2 reorder macros, found [llength $banks] and [llength $reorder]"
}
lassign [master_size fakeram_256x128] bank_width bank_height
lassign [master_size fakeram7_64x256] reorder_width reorder_height

# From the inner edge up: port registers, reorder buffer, bank row A, the walk
# engines, bank row B flush with the outer edge. Each macro has its pin channel
# on its west side, where the M4 pins are.
set pin_channel 9.0
set port_strip 10.0
set reorder_gap 4.0
set engine_strip_min 12.0
set height_min [expr {2 * $core_margin + $port_strip + $reorder_height + $reorder_gap
    + 2 * $bank_height + $engine_strip_min}]

# Outline: the band's width, and the height that puts the shard's placed
# cells and macros at the target utilization, never less than the stack needs.
lassign [band_outline $target_utilization] width shard_area
set height [expr {max($shard_area / $width, $height_min) - 2 * $core_margin}]
set height [expr {[snap $height $row_height] + 2 * $core_margin}]
lassign [netlist_area build/$level/synth/synth.v {}] cell_area macro_area
puts [format "floorplan: outline %.3f x %.2f um, synthesized cells and macros at %.1f%%" $width $height \
    [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

set core_top [expr {$height - $core_margin}]
set core_right [expr {$width - $core_margin}]
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin $core_right $core_top] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# bank rows
set row_pitch [expr {$pin_channel + $bank_width}]
set row_left [expr {$core_margin + ($width - 2 * $core_margin - 6 * $row_pitch) / 2 + $pin_channel}]
set row_a [expr {$core_margin + [snap [expr {$port_strip + $reorder_height + $reorder_gap}] $row_height]}]
set row_b [expr {$core_top - $bank_height}]
set index 0
foreach name $banks {
    set x [snap [expr {$row_left + ($index % 6) * $row_pitch}] $site_width]
    set y [expr {$index < 6 ? $row_a : $row_b}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    incr index
}

# reorder buffer by the inner edge, in the middle
set pair_pitch [expr {$pin_channel + $reorder_width}]
set pair_left [expr {($width - 2 * $pair_pitch) / 2 + $pin_channel}]
foreach name $reorder index {0 1} {
    set x [snap [expr {$pair_left + $index * $pair_pitch}] $site_width]
    set y [expr {$core_margin + [snap $port_strip $row_height]}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Rows stop 2 um short of every macro, the keep-out that leaves room for the pin
# access and the macro grid's vias.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# every signal pin on the inner edge
set_routing_layers -signal $signal_layers -clock $clock_layers

# The chains run up and down four strips of equal flop count, so each chain's
# pins sit in its strip, the input a quarter in and the output three quarters.
set strip_width [expr {$width / [llength $scan_in_ports]}]
foreach in_port $scan_in_ports out_port $scan_out_ports chain {0 1 2 3} {
    place_pin -pin_name $in_port -layer $pin_layer -pin_size {0.024 0.084} -force_to_die_boundary \
        -location [list [snap [expr {($chain + 0.25) * $strip_width}] 0.096] 0]
    place_pin -pin_name $out_port -layer $pin_layer -pin_size {0.024 0.084} -force_to_die_boundary \
        -location [list [snap [expr {($chain + 0.75) * $strip_width}] 0.096] 0]
}
# The other pins stand where they are fixed for the top. Left to place_pins
# after each placement, they moved up to 120 um between runs of nearly equal
# netlists, and the top's routes to them with them (runs shard-bo, shard-bp).
# They keep clear of the band's east 92 um, where the top's feed buffers and
# their pin channel stand.
source flow/mbo_shard/pins.tcl

scan_swap $scan_enable $scan_exclude

save_stage $level floorplan
