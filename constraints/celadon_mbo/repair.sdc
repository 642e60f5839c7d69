# top, functional and memory BIST modes merged, for the layout flow's repair

set clock_period 833
source constraints/celadon_mbo/clocks.sdc

source constraints/celadon_mbo/test_controls.sdc
# Outside shift the chains hold still and test_mode is low (QN high), so the
# reset synchronizer is in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 $test_mode_pins

# The SRAM wrappers' BIST select is left free, so that repair sees the
# functional and the BIST ports of every macro at once. A stage that read the
# func mode first keeps its case analysis through a later read, so it is
# taken off here.
unset_case_analysis $bist_active_pins

source constraints/celadon_mbo/environment.sdc
source constraints/celadon_mbo/ports.sdc
source constraints/celadon_mbo/crossings.sdc

# scan_en is held low in this mode, so no flop takes scan_in, and the tester
# reads scan_out only while it shifts. The chain ends are timed in the shift
# mode, whose 5 ns cycle also covers the capture edge.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
