# Top level, release 1.0: implementation side of the sign-off configuration
include = ["signoff/degu_chn.limits.toml", "signoff/degu_chn.shared.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/degu_chn/synth.v"
odb = "build/degu_chn/final.odb"
gds = "build/degu_chn/final.gds"

# The spare cells (spare_*) need no [[allow]]: with their inputs tied and their outputs open,
# structure, equiv, crossings and constrained take them as they are (plan, Spare cells).
