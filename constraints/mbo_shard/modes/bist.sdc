# shard, memory BIST at speed

set clock_period 833
source constraints/mbo_shard/clocks.sdc

# BIST runs with scan off, so the enable is held low here.
set_case_analysis 0 [get_ports scan_en]

source constraints/mbo_shard/test_controls.sdc
# The SRAM wrappers take the BIST port (active high, QN low).
set_case_analysis 0 $bist_active_pins

source constraints/mbo_shard/environment.sdc
source constraints/mbo_shard/ports.sdc
