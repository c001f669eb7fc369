# Channel partition, release 1.4: the late lane's arrival reading in metal alone on release 1.2's
# routed partition
include = ["signoff/chn_part.limits.toml", "signoff/chn_part.shared.toml"]
name = "chn_part-meco"
design = "designs/chn_part_meco.json"

[files]
synth = "build/meco/chn_part/synth.v"
odb = "build/meco/chn_part/final.odb"
gds = "build/meco/chn_part/final.gds"

# The change moves one gate input to another flop output and routes the two nets on M2 to M5 with
# every other wire held. The power grid stays as it is.
[frozen]
start = "build/chn_part/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V5", "M6"]
reason = "release 1.4 moves one input of the elastic buffer's arrival gate from release_seen's output to aligned's; no cell is added, moved or resized, and the two changed nets route on M2 to M5 only"

# Nothing is added and two nets change.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# Release 1.2's hold goal stands. Setup may give up 3 ps of release 1.2's +33.2 ps, and power and
# cell area may not rise above release 1.2's 20.87 mW and 5,123.835 um2 (recorded as 5,123.83).
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "power_mw"
max = 20.87

[[goal]]
figure = "cell_area_um2"
max = 5123.84
