# shard clock and two queries that match nothing in the shard

create_clock -name clk -period 833 [get_ports clk]
set_input_delay -clock clk 600 [get_ports cmd_spare]
set_case_analysis 0 [get_pins -quiet u_bist.standby*/QN]
