# Top level, releases 1.3 and 1.4: the HSTATUS flag in metal alone on release 1.2's routed top,
# with the partition of release 1.4
include = ["signoff/degu_chn.limits.toml", "signoff/degu_chn.shared.toml"]
name = "degu_chn-meco"
design = "designs/degu_chn_meco.json"
patience = 4

[files]
synth = "build/meco/degu_chn/synth.v"
odb = "build/meco/degu_chn/final.odb"
gds = "build/meco/degu_chn/final.gds"

# the partition of release 1.4, changed in metal alone
[[macro]]
name = "chn_part"
lef = "build/meco/chn_part/abstract/chn_part.lef"
gds = "build/meco/chn_part/final.gds"
lib = { slow = "build/meco/chn_part/abstract/chn_part_slow.lib", fast = "build/meco/chn_part/abstract/chn_part_fast.lib", typical = "build/meco/chn_part/abstract/chn_part_typical.lib" }

# The change uses spare cells and wires alone, routes its nets on M2 to M5 with every other wire
# held, and leaves the power grid as it is.
[frozen]
start = "build/degu_chn/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "release 1.3 rewires two spare flops and eleven spare gates of clusters 06 and 04 into the register port; no cell is added, moved or resized, and the changed nets route on M2 to M5 only"

# Nothing is added. The change rewires about 30 nets, the tie nets of the two clusters and the
# hclk leaf of the two flops among them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# Release 1.2's hold and setup goals stand. Power may rise by 0.1 mW for the two clocked flops
# over release 1.2's 90.7174 mW, and cell area not at all.
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.055

[[goal]]
figure = "power_mw"
max = 90.82

[[goal]]
figure = "cell_area_um2"
max = 1157.61
