# Top level: implementation side of the sign-off configuration
include = "signoff/degu_chn.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/degu_chn/synth.v"
odb = "build/degu_chn/final.odb"
gds = "build/degu_chn/final.gds"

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

[[macro]]
name = "chn_part"
lef = "build/chn_part/abstract/chn_part.lef"
gds = "build/chn_part/final.gds"
lib = { slow = "build/chn_part/abstract/chn_part_slow.lib", fast = "build/chn_part/abstract/chn_part_fast.lib", typical = "build/chn_part/abstract/chn_part_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[power]
workload = "test=workload"
