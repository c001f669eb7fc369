# Degu-CHN top, functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 888.89 [get_ports core_clk]
set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name lane0_clk -period 3555.56 [get_ports lane0_clk]
create_clock -name lane1_clk -period 3555.56 [get_ports lane1_clk]
create_clock -name lane2_clk -period 3555.56 [get_ports lane2_clk]
create_clock -name lane3_clk -period 3555.56 [get_ports lane3_clk]
set_clock_uncertainty -setup 106.67 [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}]
set_clock_uncertainty -hold 8 [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}]

create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# mode
# Normal operation holds the scan muxes in their functional position and closes the test
# bypasses of the reset synchronizers and clock gates.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/degu_chn/top.sdc
