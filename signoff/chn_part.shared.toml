# Channel partition: modes, macros, port budgets and crossings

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
reason = "write pointer of the elastic buffer, lane to core, as a Gray code that moves by one bit per write. An arm or a reset clears it to 0 in one lane edge, which can move several bits at once, but the read side holds its pointer and state clear while realign_req is 1, the lane side raises its acknowledge on the edge that clears its pointer, and align_ctrl keeps the request up until all four acknowledges have come back through the status synchronizer, so the synchronized pointer has settled at 0 before the read side looks at it again. After a reset the buffer is trusted only after such a handshake, which every arm performs"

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
