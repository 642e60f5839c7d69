# clock crossings and the asynchronous reset

# TAP to core: test_mode, BIST start and algorithm are written on tck and held
# while the core samples them through synchronizers. One core cycle bounds the
# skew between the bits, and a synchronizer has no hold requirement.
set_max_delay $clock_period -from [get_clocks tck] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Core to TAP: BIST status and reject counts are captured by the TAP's data
# registers while they stand still; the same bound keeps a word coherent.
set_max_delay $clock_period -from [get_clocks clk] -to [get_clocks tck] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# rst_n asserts asynchronously (reset synchronizers and the gating of ev_tready
# and the feeds' tvalid) and is released through the synchronizers, so it is
# bounded to one core cycle and has no hold check.
set_max_delay $clock_period -from [get_ports rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_n]
