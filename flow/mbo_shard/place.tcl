# shard placement: chains stitched on a first placement, then timed placement and repair

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/mbo_shard/setup.tcl
open_stage $level pdn repair
set_routing_layers -signal $signal_layers -clock $clock_layers

# a quick placement, then the chains through the port registers at their pins
global_placement -density 0.6 -skip_io
place_port_registers
scan_stitch $scan_in_ports $scan_out_ports

global_placement -timing_driven -density 0.6 -skip_initial_place

# The port registers are placed again after the timed placement and then stay
# where the legalizer puts them. Outputs get no buffer of their own, since the
# register's inverter already stands at the pin.
set boundary [place_port_registers]
detailed_placement
foreach inst $boundary {
    $inst setPlacementStatus LOCKED
}
buffer_ports -inputs
estimate_parasitics -placement

# Wires over 150 um get repeaters, and scan_en, held by case analysis, gets
# its buffer tree too.
repair_design -max_wire_length 150 -case_ports
detailed_placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

estimate_parasitics -placement
read_constraints $level func
report_stage $level place
save_stage $level place
