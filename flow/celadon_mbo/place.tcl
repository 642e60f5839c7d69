# top placement: chains stitched on a first placement, then timed placement and repair

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/celadon_mbo/setup.tcl
open_stage $level pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# The long buses run north to south over the shards, where M7 is the only
# layer left, so vertical wires are estimated on M7 and horizontal ones on M4.
set_wire_rc -signal -layers {M4 M7}

# a quick placement for the chains only
global_placement -density 0.6 -skip_io
scan_stitch $scan_in_ports $scan_out_ports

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
