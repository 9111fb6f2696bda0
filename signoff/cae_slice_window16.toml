include = "signoff/cae_slice_window16.limits.toml"
design = "designs/cae_slice_window16.json"

[files]
synth = "build/cae_slice_window16/synth/cae_slice.v"
def = "build/cae_slice_window16/final/cae_slice.def"
gds = "build/cae_slice_window16/final/cae_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/cae_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cae_slice.shift.sdc"]

# Port budgets derived from the top's floorplan (doc/budgets.rst)
[[timing.port]]
name = ["cpl_fl_valid", "cpl_fl_data*", "cpl_nw_valid", "cpl_nw_data*"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["cpl_fl_ready", "cpl_nw_ready"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["cfg_slice*", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["cfg_done", "cfg_error", "cfg_rdata*"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ts_value*"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["post_ready"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["post_*"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["idle"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 6.0]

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
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch on the clock of its last flop, which holds the last bit for half a cycle so that the next slice's first flop cannot race it in shift"

[[allow]]
what = "unread_input"
names = ["cpl_fl_data[0]", "cpl_fl_data[64]", "cpl_fl_data[65]", "cpl_fl_data[71]",
         "cpl_nw_data[0]", "cpl_nw_data[64]", "cpl_nw_data[65]", "cpl_nw_data[71]"]
reason = "status bit 0 is ignored, queue bits 65:64 are this slice's number, and the spine drops completions with bit 71 set before they reach a slice (interface, completion format)"
