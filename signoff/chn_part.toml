# Channel partition: implementation side of the sign-off configuration
include = ["signoff/chn_part.limits.toml", "signoff/chn_part.shared.toml"]
design = "designs/chn_part.json"

[files]
synth = "build/chn_part/synth.v"
odb = "build/chn_part/final.odb"
gds = "build/chn_part/final.gds"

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
