# top clocks

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 25 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
