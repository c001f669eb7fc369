# Top level: modes, macros, port budgets and crossings

[[mode]]
name = "func"
sdc = ["constraints/degu_chn/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/degu_chn/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[power]
workload = "test=workload"

# Scan ports in functional mode: each chain takes the budget of the clock it shifts on, 40% of the
# period like the partition's own ports (chains 0, 4, 8 and 12 run on the lane clocks).
[[timing.port]]
name = ["scan_in[0]", "scan_in[4]", "scan_in[8]", "scan_in[12]", "scan_out[0]", "scan_out[4]", "scan_out[8]", "scan_out[12]"]
modes = ["func"]
input_ns = [0.0, 1.422]
output_ns = [0.0, 1.422]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3556]
output_ns = [0.0, 0.3556]

# Scan shift: functional ports keep their functional budgets, scan ports get 40% of the shift period.
[[timing.port]]
name = ["lane0_rx_*", "lane1_rx_*", "lane2_rx_*", "lane3_rx_*"]
modes = ["shift"]
input_ns = [1.6, 1.6]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready"]
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["align_strobe"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# clock-domain crossings of the top; each partition's own are judged at its level
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.core_req", "u_core_regs.ack", "u_core_regs.in_reset"]
reason = "register port handshake between hclk and core_clk: request, acknowledge and the core domain's reset state, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.core_addr", "u_ahb_regs.core_write", "u_ahb_regs.core_wdata"]
reason = "register request words, held on hclk from before the request is raised until it is acknowledged, and taken on core_clk once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.rdata", "u_core_regs.err"]
reason = "register response words, held on core_clk from before the acknowledge is raised until the next request, and taken on hclk once the synchronized acknowledge arrives"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
to = ["u_part*.core_rst_n", "u_part*.lane_rst_n"]
reason = "raw resets into each partition, which asserts them asynchronously and releases them through a synchronizer in each of its domains; that structure is judged at the partition's level"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.*"]
reason = "core reset from outside, asserted asynchronously and released through the top's synchronizer"

# inputs and outputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]",
  "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]",
  "hburst", "hprot", "htrans[0]"]
reason = "the register port decodes haddr[15:0] alone, so the map repeats every 64 KiB; bursts are taken as single transfers, protection is ignored, and NONSEQ and SEQ are handled alike"

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[6]"]
reason = "TUSER carries a channel number k or 128 + k, so its bit 6 is always 0"
