# Channel partition, functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 888.89 [get_ports core_clk]
set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name lane_clk -period 3555.56 [get_ports lane_clk]
set_clock_uncertainty -setup 106.67 [get_clocks lane_clk]
set_clock_uncertainty -hold 8 [get_clocks lane_clk]

# mode
# Normal operation holds the scan muxes in their functional position and closes the test
# bypasses of the reset synchronizers and clock gates.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/chn_part/partition.sdc
