# Channel partition, scan shift mode (ps, fF)

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name lane_clk -period 10000 [get_ports lane_clk]
set_clock_uncertainty -setup 300 [get_clocks lane_clk]
set_clock_uncertainty -hold 8 [get_clocks lane_clk]

# mode
# Shift holds every scan mux on its scan input, opens the clock gates through their test
# enable and passes the raw resets around the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/chn_part/partition.sdc
