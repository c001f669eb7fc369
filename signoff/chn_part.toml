# Channel partition: implementation side of the sign-off configuration
include = "signoff/chn_part.limits.toml"
design = "designs/chn_part.json"

[files]
synth = "build/chn_part/synth.v"
odb = "build/chn_part/final.odb"
gds = "build/chn_part/final.gds"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"
