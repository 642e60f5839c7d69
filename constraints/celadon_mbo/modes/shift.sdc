# top, scan shift at 200 MHz

set clock_period 5000
source constraints/celadon_mbo/clocks.sdc

source constraints/celadon_mbo/test_controls.sdc
# Shift: every scan flop takes its scan input, and test_mode (QN low) hands
# rst_n straight to the registers past the reset synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 $test_mode_pins

source constraints/celadon_mbo/environment.sdc
source constraints/celadon_mbo/ports.sdc
source constraints/celadon_mbo/crossings.sdc
