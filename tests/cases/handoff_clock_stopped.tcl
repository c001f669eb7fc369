# Bad input for the hand-off clock report of chn_part: lane_clk held at 0, so its registers see no clock
set_case_analysis 0 [get_ports lane_clk]
