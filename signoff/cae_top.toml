include = "signoff/cae_top.limits.toml"
design = "designs/cae_top.json"

[files]
synth = "build/cae_top/synth/cae_top.v"
def = "build/cae_top/final/cae_top.def"
gds = "build/cae_top/final/cae_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/cae_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cae_top.shift.sdc"]

# Shift mode keeps the functional port delays
[[timing.port]]
name = ["fl_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["nw_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["post_*", "irq_*"]
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Scan ports, from the tester side of the south edge
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.10]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.20]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.10]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "cae_slice"
lef = "build/cae_slice/views/cae_slice.lef"
gds = "build/cae_slice/final/cae_slice.gds"
lib = { slow = "build/cae_slice/views/cae_slice_slow.lib", fast = "build/cae_slice/views/cae_slice_fast.lib", typical = "build/cae_slice/views/cae_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan flops and chains are inserted after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized in the spine before any use"
