# the shard's functional constraints at 10 ps, which no path meets

set clock_period 10
source constraints/mbo_shard/clocks.sdc
set_case_analysis 0 [get_ports scan_en]
source constraints/mbo_shard/test_controls.sdc
set_case_analysis 1 $bist_active_pins
source constraints/mbo_shard/environment.sdc
source constraints/mbo_shard/ports.sdc
