# Degu-CHN channel partition: the specification's limits
kind = "block"
kit = "asap7"

# twice the estimate of 27,000 cells
cells = 54000

[timing]
# Gray pointers and every other crossing
max_delay_ns = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.02667]

[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 3.55556
uncertainty_ns = [0.008, 0.10667]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[limits]
# partition share of the 3% static drop
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 1.8, fakeregfile_32x46 = 1.8, fakeregfile_128x64 = 1.8, fakeram7_128x64 = 1.2 }

# outline at RTL freeze: 160.542 x 72.9 um, the 54% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 11580
max = 11820
