# shard, functional mode

set clock_period 833
source constraints/mbo_shard/clocks.sdc

# Scan shift has a mode of its own, so the enable is held low here.
set_case_analysis 0 [get_ports scan_en]

source constraints/mbo_shard/test_controls.sdc
# No BIST during traffic: the SRAM wrappers take the functional port (active
# low, QN high).
set_case_analysis 1 $bist_active_pins

source constraints/mbo_shard/environment.sdc
source constraints/mbo_shard/ports.sdc
