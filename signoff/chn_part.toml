# Channel partition: implementation side of the sign-off configuration
include = "signoff/chn_part.limits.toml"
design = "designs/chn_part.json"

[files]
synth = "build/chn_part/synth.v"
odb = "build/chn_part/final.odb"
gds = "build/chn_part/final.gds"

# The spare cells (spare_*) need no [[allow]]: with their inputs tied and their outputs open,
# structure, equiv, crossings and constrained take them as they are (plan, Spare cells).

[[mode]]
name = "func"
sdc = ["constraints/chn_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chn_part/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# the top's capture buffers, which the top's bench around the partition holds
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# Port budgets of the partition. Every core-side port meets a register in the top beside the pin
# and one at the partition's edge, and every lane port the lane port register in the top's west
# strip, so each side gets 40% of its clock's period.
[[timing.port]]
name = ["lane_data*", "lane_sync*", "scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_ns = [0.0, 1.422]
output_ns = [0.0, 1.422]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.3556]
output_ns = [0.0, 0.3556]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buf.write_gray"]
reason = "write pointer of the elastic buffer, lane to core, as a Gray code; both pointers are only ever cleared together, so it moves by one bit at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx.realign_ack", "u_lane_rx.state[1]", "u_lane_rx.u_block_lock.locked"]
reason = "lane status levels into the core domain: realign acknowledge of the four-phase handshake, lane fault and block lock, each held for many lane words"

[[crossing]]
scheme = "synchroniser"
from = ["realign_req_q"]
reason = "realign request of the four-phase handshake, core to lane, held until the lane side acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buf.g_entry[*].stored"]
reason = "elastic buffer entries, written on lane_clk and read on core_clk only once the synchronized write pointer shows them filled, at least one lane word after the write"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "lane_rst_n"]
reason = "partition resets from the top, asserted asynchronously and released through a synchronizer in each domain"

# Layout goals of release 1.2. Hold must reach +5 ps. Setup may give up at most 5 ps of release
# 1.0's +29.9 ps, and power and cell area must not rise above release 1.0's, since the new layout
# takes out hold buffers and adds only the spare cells.
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "power_mw"
max = 21.16

[[goal]]
figure = "cell_area_um2"
max = 5441.6
