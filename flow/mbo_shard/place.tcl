# shard placement: chains stitched on a first placement, then timed placement and repair

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/mbo_shard/setup.tcl
open_stage $level pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# a quick placement for the chains only
global_placement -density 0.6 -skip_io
scan_stitch $scan_in_ports $scan_out_ports

# pins again, now that the cells have places
set_io_pin_constraint -pin_names [get_ports *] -region bottom:*
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

global_placement -timing_driven -density 0.6 -skip_initial_place
buffer_ports
estimate_parasitics -placement

# Wires over 150 um get repeaters, and scan_en, held by case analysis, gets
# its buffer tree too.
repair_design -max_wire_length 150 -case_ports
detailed_placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

estimate_parasitics -placement
report_stage $level place
save_stage $level place
