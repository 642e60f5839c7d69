# shard port budgets

# Every port is registered right at the shard's boundary, and the shard keeps 150 ps of
# each cycle beside its pins. An input launched by the top arrives at the pin up to
# (period - 150) after the mean clock arrival, which leaves 150 ps for the pin-to-register
# wire and the setup. An output must leave its register and reach the pin within 150 ps,
# so the top sees an output delay of (period - 150). At 833 ps that is 683 ps for the
# top's register, the M7 run and its repeaters, about 500 ps of it for the run itself.
# The minimum delays are 0: the top's launching register adds its own clock-to-output,
# so a shard that holds at 0 also holds in place.
set shard_side 150
set outside_budget [expr {$clock_period - $shard_side}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $outside_budget $inputs
set_input_delay {*}$outside -min 0 $inputs

set_output_delay {*}$outside -max $outside_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
