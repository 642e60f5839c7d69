# shard, functional and memory BIST modes merged, for the layout flow's repair

set clock_period 833
source constraints/mbo_shard/clocks.sdc

# Scan shift has a mode of its own, so the enable is held low here.
set_case_analysis 0 [get_ports scan_en]

source constraints/mbo_shard/test_controls.sdc
# The SRAM wrappers' BIST select is left free, so that repair sees the
# functional and the BIST ports of every macro at once. A stage that read the
# func mode first keeps its case analysis through a later read, so it is
# taken off here.
unset_case_analysis $bist_active_pins

source constraints/mbo_shard/environment.sdc
source constraints/mbo_shard/ports.sdc
