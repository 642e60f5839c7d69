# top, functional mode

set clock_period 833
source constraints/celadon_mbo/clocks.sdc

source constraints/celadon_mbo/test_controls.sdc
# Outside shift the chains hold still and test_mode is low (QN high), so the
# reset synchronizer is in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 $test_mode_pins

# No BIST during traffic: the SRAM wrappers take the functional port (active
# low, QN high).
set_case_analysis 1 $bist_active_pins

source constraints/celadon_mbo/environment.sdc
source constraints/celadon_mbo/ports.sdc
source constraints/celadon_mbo/crossings.sdc
