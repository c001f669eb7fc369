# Top level, release 1.1: the register port ECO on release 1.0's routed top
include = ["signoff/degu_chn.limits.toml", "signoff/degu_chn.shared.toml"]
name = "degu_chn-eco"
design = "designs/degu_chn_eco.json"
patience = 4

[files]
synth = "build/eco/degu_chn/synth.v"
odb = "build/eco/degu_chn/final.odb"
gds = "build/eco/degu_chn/final.gds"
