# shard, scan shift at 200 MHz

set clock_period 5000
source constraints/mbo_shard/clocks.sdc

# Shift only: the enable is high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/mbo_shard/environment.sdc
source constraints/mbo_shard/ports.sdc
