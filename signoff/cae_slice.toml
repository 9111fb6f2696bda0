include = "signoff/cae_slice.limits.toml"
design = "designs/cae_slice.json"

[files]
synth = "build/cae_slice/synth/cae_slice.v"
def = "build/cae_slice/final/cae_slice.def"
gds = "build/cae_slice/final/cae_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/cae_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cae_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"
