# Top level: implementation side of the sign-off configuration
include = ["signoff/degu_chn.limits.toml", "signoff/degu_chn.shared.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/degu_chn/synth.v"
odb = "build/degu_chn/final.odb"
gds = "build/degu_chn/final.gds"

# the partition of release 1.2
[[macro]]
name = "chn_part"
lef = "build/chn_part/abstract/chn_part.lef"
gds = "build/chn_part/final.gds"
lib = { slow = "build/chn_part/abstract/chn_part_slow.lib", fast = "build/chn_part/abstract/chn_part_fast.lib", typical = "build/chn_part/abstract/chn_part_typical.lib" }

# The spare cells (spare_*) need no [[allow]]: with their inputs tied and their outputs open,
# structure, equiv, crossings and constrained take them as they are (plan, Spare cells).

# Layout goals of release 1.2. Hold must reach +5 ps. Setup may give up at most 7 ps of release
# 1.0's +61.9 ps, and power and cell area must not rise above release 1.0's.
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.055

[[goal]]
figure = "power_mw"
max = 91.93

[[goal]]
figure = "cell_area_um2"
max = 1258.71
