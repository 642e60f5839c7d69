# top port budgets, against the mean clock arrival

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# event interface, north edge
set events [get_ports {ev_tvalid ev_tdata[*]}]
set_input_delay {*}$outside -max 330 $events
set_input_delay {*}$outside -min 0 $events
set_output_delay {*}$outside -max 330 [get_ports ev_tready]
set_output_delay {*}$outside -min 0 [get_ports ev_tready]

# feed interfaces, south edge
set feed_inputs [get_ports {feed0_tready feed1_tready}]
set feed_outputs [get_ports {feed0_tvalid feed0_tdata[*] feed0_tlast feed1_tvalid feed1_tdata[*] feed1_tlast}]
set_input_delay {*}$outside -max 375 $feed_inputs
set_input_delay {*}$outside -min 0 $feed_inputs
set_output_delay {*}$outside -max 375 $feed_outputs
set_output_delay {*}$outside -min 0 $feed_outputs

# Scan pins, west edge: the tester gets 40% of the cycle on each side, which is
# 2 ns in shift. The functional and BIST modes cut the chain ports off below.
set scan_budget [expr {0.4 * $clock_period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# TAP pins, west edge; tdo counts from the falling edge of tck that launches it
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$tap -clock_fall -min 0 [get_ports tdo]
