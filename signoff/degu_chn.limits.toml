# Degu-CHN top: the specification's limits
kind = "block"
kit = "asap7"

# twice the top's own estimate of 14,000 cells
cells = 28000

[timing]
# Gray pointers and every other crossing
max_delay_ns = 0.8

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.02667]

[[timing.clock]]
name = "lane0_clk"
modes = ["func"]
period_ns = 3.55556
uncertainty_ns = [0.008, 0.10667]

[[timing.clock]]
name = "lane1_clk"
modes = ["func"]
period_ns = 3.55556
uncertainty_ns = [0.008, 0.10667]

[[timing.clock]]
name = "lane2_clk"
modes = ["func"]
period_ns = 3.55556
uncertainty_ns = [0.008, 0.10667]

[[timing.clock]]
name = "lane3_clk"
modes = ["func"]
period_ns = 3.55556
uncertainty_ns = [0.008, 0.10667]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# west edge: lanes, timed to each lane's own clock at its pin
[[timing.port]]
name = ["lane0_rx_*", "lane1_rx_*", "lane2_rx_*", "lane3_rx_*"]
modes = ["func"]
input_ns = [1.6, 1.6]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# east edge: AXI4-Stream out
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# north edge: AHB-Lite
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# north edge: alignment strobe
[[timing.port]]
name = ["align_strobe"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every other port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
# top share of the 3% static drop
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_128x64 = 1.2, fakeram_256x64 = 1.2 }

# sustained workload: four partitions at one sample every two core cycles
[[goal]]
figure = "bench_channel_samples_per_kcycle"
min = 2000

# outline at RTL freeze: 217.542 x 337.6 um, four partitions in a column with 12 um channels
[[goal]]
figure = "die_area_um2"
min = 72700
max = 74200
