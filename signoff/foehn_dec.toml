include = "signoff/foehn_dec.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build/foehn_dec"

[files]
synth = "$build/synth/synth.v"
def = "$build/route.def"
gds = "$build/views/foehn_dec.gds"

[[mode]]
name = "func"
sdc = ["constraints/foehn_dec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/foehn_dec.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; scan_out is tied low in the RTL"
