include = "signoff/cae_top_window64.limits.toml"
design = "designs/cae_top_window64.json"

[files]
synth = "build/cae_top_window64/synth/cae_top.v"
def = "build/cae_top_window64/final/cae_top.def"
gds = "build/cae_top_window64/final/cae_top.gds"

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
lef = "build/cae_slice_window64/views/cae_slice.lef"
gds = "build/cae_slice_window64/final/cae_slice.gds"
lib = { slow = "build/cae_slice_window64/views/cae_slice_slow.lib", fast = "build/cae_slice_window64/views/cae_slice_fast.lib", typical = "build/cae_slice_window64/views/cae_slice_typical.lib" }
report = "build/signoff/cae_slice_window64/report.json"

[[inserted]]
hold = { scan_en = 0, "u_slice_sw/scan_in[0]" = 0, "u_slice_sw/scan_in[1]" = 0, "u_slice_sw/scan_in[2]" = 0, "u_slice_sw/scan_in[3]" = 0, "u_slice_sw/scan_in[4]" = 0, "u_slice_sw/scan_in[5]" = 0, "u_slice_sw/scan_in[6]" = 0, "u_slice_sw/scan_in[7]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan flops and chains are inserted after the floorplan, and u_slice_sw's scan inputs move from the top's scan_in to the ends of the spine's chains; with scan_en low the slice reads none of them, so they are held in the comparison"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each of the spine's eight scan chains ends in a lockup latch on the clock of its last flop, which holds the last bit for half a cycle so that the first slice's first flop cannot race it in shift"

[[allow]]
what = "constant_output"
names = ["post_addr[0]", "post_addr[1]", "post_addr[2]", "post_addr[3]", "post_addr[4]", "post_addr[5]"]
reason = "post_addr is the byte address of a 64-byte line, so bits 5:0 are always zero (interface, host interface ports)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "fl_data[0]", "nw_data[0]"]
reason = "the AHB slave takes a transfer on htrans[1] alone, serving SEQ as NONSEQ and BUSY as IDLE (interface, register map), and status bit 0 of a completion is ignored (interface, completion format)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized in the spine before any use"

[power]
# Written by scripts/bumps.py from the derivative top's final DEF, with the slice's final DEF and the SRAMs' LEF
# (--slice-def, --lef), so that pad columns stand over the slices' SRAM columns besides the 50 um grid.
# Over the SRAM columns (x 11.864, 37.000, 221.768, 246.904) a pad stands on every row of both rails, 25 um apart.
sources.VDD = [["M9", 6.160, 3.200], ["M9", 6.160, 7.200], ["M9", 6.160, 11.200], ["M9", 6.160, 15.200], ["M9", 12.160, 3.200], ["M9", 12.160, 7.200], ["M9", 12.160, 11.200], ["M9", 12.160, 15.200], ["M9", 18.160, 3.200], ["M9", 18.160, 7.200], ["M9", 18.160, 11.200], ["M9", 18.160, 15.200], ["M9", 6.160, 53.200], ["M9", 6.160, 57.200], ["M9", 6.160, 61.200], ["M9", 6.160, 65.200], ["M9", 12.160, 53.200], ["M9", 12.160, 57.200], ["M9", 12.160, 61.200], ["M9", 12.160, 65.200], ["M9", 18.160, 53.200], ["M9", 18.160, 57.200], ["M9", 18.160, 61.200], ["M9", 18.160, 65.200], ["M9", 6.160, 103.200], ["M9", 6.160, 107.200], ["M9", 6.160, 111.200], ["M9", 6.160, 115.200], ["M9", 12.160, 103.200], ["M9", 12.160, 107.200], ["M9", 12.160, 111.200], ["M9", 12.160, 115.200], ["M9", 18.160, 103.200], ["M9", 18.160, 107.200], ["M9", 18.160, 111.200], ["M9", 18.160, 115.200], ["M9", 6.160, 153.200], ["M9", 6.160, 157.200], ["M9", 6.160, 161.200], ["M9", 6.160, 165.200], ["M9", 12.160, 153.200], ["M9", 12.160, 157.200], ["M9", 12.160, 161.200], ["M9", 12.160, 165.200], ["M9", 18.160, 153.200], ["M9", 18.160, 157.200], ["M9", 18.160, 161.200], ["M9", 18.160, 165.200], ["M9", 6.160, 203.200], ["M9", 6.160, 207.200], ["M9", 6.160, 211.200], ["M9", 6.160, 215.200], ["M9", 12.160, 203.200], ["M9", 12.160, 207.200], ["M9", 12.160, 211.200], ["M9", 12.160, 215.200], ["M9", 18.160, 203.200], ["M9", 18.160, 207.200], ["M9", 18.160, 211.200], ["M9", 18.160, 215.200], ["M9", 6.160, 253.200], ["M9", 6.160, 257.200], ["M9", 6.160, 261.200], ["M9", 6.160, 265.200], ["M9", 12.160, 253.200], ["M9", 12.160, 257.200], ["M9", 12.160, 261.200], ["M9", 12.160, 265.200], ["M9", 18.160, 253.200], ["M9", 18.160, 257.200], ["M9", 18.160, 261.200], ["M9", 18.160, 265.200], ["M9", 6.160, 303.200], ["M9", 6.160, 307.200], ["M9", 6.160, 311.200], ["M9", 6.160, 315.200], ["M9", 12.160, 303.200], ["M9", 12.160, 307.200], ["M9", 12.160, 311.200], ["M9", 12.160, 315.200], ["M9", 18.160, 303.200], ["M9", 18.160, 307.200], ["M9", 18.160, 311.200], ["M9", 18.160, 315.200], ["M9", 6.160, 353.200], ["M9", 6.160, 357.200], ["M9", 6.160, 361.200], ["M9", 6.160, 365.200], ["M9", 12.160, 353.200], ["M9", 12.160, 357.200], ["M9", 12.160, 361.200], ["M9", 12.160, 365.200], ["M9", 18.160, 353.200], ["M9", 18.160, 357.200], ["M9", 18.160, 361.200], ["M9", 18.160, 365.200], ["M9", 6.160, 403.200], ["M9", 6.160, 407.200], ["M9", 6.160, 411.200], ["M9", 6.160, 415.200], ["M9", 12.160, 403.200], ["M9", 12.160, 407.200], ["M9", 12.160, 411.200], ["M9", 12.160, 415.200], ["M9", 18.160, 403.200], ["M9", 18.160, 407.200], ["M9", 18.160, 411.200], ["M9", 18.160, 415.200], ["M9", 6.160, 453.200], ["M9", 6.160, 457.200], ["M9", 6.160, 461.200], ["M9", 6.160, 465.200], ["M9", 12.160, 453.200], ["M9", 12.160, 457.200], ["M9", 12.160, 461.200], ["M9", 12.160, 465.200], ["M9", 18.160, 453.200], ["M9", 18.160, 457.200], ["M9", 18.160, 461.200], ["M9", 18.160, 465.200], ["M9", 6.160, 503.200], ["M9", 6.160, 507.200], ["M9", 6.160, 511.200], ["M9", 6.160, 515.200], ["M9", 12.160, 503.200], ["M9", 12.160, 507.200], ["M9", 12.160, 511.200], ["M9", 12.160, 515.200], ["M9", 18.160, 503.200], ["M9", 18.160, 507.200], ["M9", 18.160, 511.200], ["M9", 18.160, 515.200], ["M9", 30.160, 53.200], ["M9", 30.160, 57.200], ["M9", 30.160, 61.200], ["M9", 30.160, 65.200], ["M9", 36.160, 53.200], ["M9", 36.160, 57.200], ["M9", 36.160, 61.200], ["M9", 36.160, 65.200], ["M9", 42.160, 53.200], ["M9", 42.160, 57.200], ["M9", 42.160, 61.200], ["M9", 42.160, 65.200], ["M9", 30.160, 103.200], ["M9", 30.160, 107.200], ["M9", 30.160, 111.200], ["M9", 30.160, 115.200], ["M9", 36.160, 103.200], ["M9", 36.160, 107.200], ["M9", 36.160, 111.200], ["M9", 36.160, 115.200], ["M9", 42.160, 103.200], ["M9", 42.160, 107.200], ["M9", 42.160, 111.200], ["M9", 42.160, 115.200], ["M9", 30.160, 153.200], ["M9", 30.160, 157.200], ["M9", 30.160, 161.200], ["M9", 30.160, 165.200], ["M9", 36.160, 153.200], ["M9", 36.160, 157.200], ["M9", 36.160, 161.200], ["M9", 36.160, 165.200], ["M9", 42.160, 153.200], ["M9", 42.160, 157.200], ["M9", 42.160, 161.200], ["M9", 42.160, 165.200], ["M9", 30.160, 203.200], ["M9", 30.160, 207.200], ["M9", 30.160, 211.200], ["M9", 30.160, 215.200], ["M9", 36.160, 203.200], ["M9", 36.160, 207.200], ["M9", 36.160, 211.200], ["M9", 36.160, 215.200], ["M9", 42.160, 203.200], ["M9", 42.160, 207.200], ["M9", 42.160, 211.200], ["M9", 42.160, 215.200], ["M9", 30.160, 253.200], ["M9", 30.160, 257.200], ["M9", 30.160, 261.200], ["M9", 30.160, 265.200], ["M9", 36.160, 253.200], ["M9", 36.160, 257.200], ["M9", 36.160, 261.200], ["M9", 36.160, 265.200], ["M9", 42.160, 253.200], ["M9", 42.160, 257.200], ["M9", 42.160, 261.200], ["M9", 42.160, 265.200], ["M9", 30.160, 303.200], ["M9", 30.160, 307.200], ["M9", 30.160, 311.200], ["M9", 30.160, 315.200], ["M9", 36.160, 303.200], ["M9", 36.160, 307.200], ["M9", 36.160, 311.200], ["M9", 36.160, 315.200], ["M9", 42.160, 303.200], ["M9", 42.160, 307.200], ["M9", 42.160, 311.200], ["M9", 42.160, 315.200], ["M9", 30.160, 353.200], ["M9", 30.160, 357.200], ["M9", 30.160, 361.200], ["M9", 30.160, 365.200], ["M9", 36.160, 353.200], ["M9", 36.160, 357.200], ["M9", 36.160, 361.200], ["M9", 36.160, 365.200], ["M9", 42.160, 353.200], ["M9", 42.160, 357.200], ["M9", 42.160, 361.200], ["M9", 42.160, 365.200], ["M9", 30.160, 403.200], ["M9", 30.160, 407.200], ["M9", 30.160, 411.200], ["M9", 30.160, 415.200], ["M9", 36.160, 403.200], ["M9", 36.160, 407.200], ["M9", 36.160, 411.200], ["M9", 36.160, 415.200], ["M9", 42.160, 403.200], ["M9", 42.160, 407.200], ["M9", 42.160, 411.200], ["M9", 42.160, 415.200], ["M9", 30.160, 453.200], ["M9", 30.160, 457.200], ["M9", 30.160, 461.200], ["M9", 30.160, 465.200], ["M9", 36.160, 453.200], ["M9", 36.160, 457.200], ["M9", 36.160, 461.200], ["M9", 36.160, 465.200], ["M9", 42.160, 453.200], ["M9", 42.160, 457.200], ["M9", 42.160, 461.200], ["M9", 42.160, 465.200], ["M9", 216.160, 53.200], ["M9", 216.160, 57.200], ["M9", 216.160, 61.200], ["M9", 216.160, 65.200], ["M9", 222.160, 53.200], ["M9", 222.160, 57.200], ["M9", 222.160, 61.200], ["M9", 222.160, 65.200], ["M9", 228.160, 53.200], ["M9", 228.160, 57.200], ["M9", 228.160, 61.200], ["M9", 228.160, 65.200], ["M9", 216.160, 103.200], ["M9", 216.160, 107.200], ["M9", 216.160, 111.200], ["M9", 216.160, 115.200], ["M9", 222.160, 103.200], ["M9", 222.160, 107.200], ["M9", 222.160, 111.200], ["M9", 222.160, 115.200], ["M9", 228.160, 103.200], ["M9", 228.160, 107.200], ["M9", 228.160, 111.200], ["M9", 228.160, 115.200], ["M9", 216.160, 153.200], ["M9", 216.160, 157.200], ["M9", 216.160, 161.200], ["M9", 216.160, 165.200], ["M9", 222.160, 153.200], ["M9", 222.160, 157.200], ["M9", 222.160, 161.200], ["M9", 222.160, 165.200], ["M9", 228.160, 153.200], ["M9", 228.160, 157.200], ["M9", 228.160, 161.200], ["M9", 228.160, 165.200], ["M9", 216.160, 203.200], ["M9", 216.160, 207.200], ["M9", 216.160, 211.200], ["M9", 216.160, 215.200], ["M9", 222.160, 203.200], ["M9", 222.160, 207.200], ["M9", 222.160, 211.200], ["M9", 222.160, 215.200], ["M9", 228.160, 203.200], ["M9", 228.160, 207.200], ["M9", 228.160, 211.200], ["M9", 228.160, 215.200], ["M9", 216.160, 253.200], ["M9", 216.160, 257.200], ["M9", 216.160, 261.200], ["M9", 216.160, 265.200], ["M9", 222.160, 253.200], ["M9", 222.160, 257.200], ["M9", 222.160, 261.200], ["M9", 222.160, 265.200], ["M9", 228.160, 253.200], ["M9", 228.160, 257.200], ["M9", 228.160, 261.200], ["M9", 228.160, 265.200], ["M9", 216.160, 303.200], ["M9", 216.160, 307.200], ["M9", 216.160, 311.200], ["M9", 216.160, 315.200], ["M9", 222.160, 303.200], ["M9", 222.160, 307.200], ["M9", 222.160, 311.200], ["M9", 222.160, 315.200], ["M9", 228.160, 303.200], ["M9", 228.160, 307.200], ["M9", 228.160, 311.200], ["M9", 228.160, 315.200], ["M9", 216.160, 353.200], ["M9", 216.160, 357.200], ["M9", 216.160, 361.200], ["M9", 216.160, 365.200], ["M9", 222.160, 353.200], ["M9", 222.160, 357.200], ["M9", 222.160, 361.200], ["M9", 222.160, 365.200], ["M9", 228.160, 353.200], ["M9", 228.160, 357.200], ["M9", 228.160, 361.200], ["M9", 228.160, 365.200], ["M9", 216.160, 403.200], ["M9", 216.160, 407.200], ["M9", 216.160, 411.200], ["M9", 216.160, 415.200], ["M9", 222.160, 403.200], ["M9", 222.160, 407.200], ["M9", 222.160, 411.200], ["M9", 222.160, 415.200], ["M9", 228.160, 403.200], ["M9", 228.160, 407.200], ["M9", 228.160, 411.200], ["M9", 228.160, 415.200], ["M9", 216.160, 453.200], ["M9", 216.160, 457.200], ["M9", 216.160, 461.200], ["M9", 216.160, 465.200], ["M9", 222.160, 453.200], ["M9", 222.160, 457.200], ["M9", 222.160, 461.200], ["M9", 222.160, 465.200], ["M9", 228.160, 453.200], ["M9", 228.160, 457.200], ["M9", 228.160, 461.200], ["M9", 228.160, 465.200], ["M9", 240.160, 3.200], ["M9", 240.160, 7.200], ["M9", 240.160, 11.200], ["M9", 240.160, 15.200], ["M9", 246.160, 3.200], ["M9", 246.160, 7.200], ["M9", 246.160, 11.200], ["M9", 246.160, 15.200], ["M9", 252.160, 3.200], ["M9", 252.160, 7.200], ["M9", 252.160, 11.200], ["M9", 252.160, 15.200], ["M9", 240.160, 53.200], ["M9", 240.160, 57.200], ["M9", 240.160, 61.200], ["M9", 240.160, 65.200], ["M9", 246.160, 53.200], ["M9", 246.160, 57.200], ["M9", 246.160, 61.200], ["M9", 246.160, 65.200], ["M9", 252.160, 53.200], ["M9", 252.160, 57.200], ["M9", 252.160, 61.200], ["M9", 252.160, 65.200], ["M9", 240.160, 103.200], ["M9", 240.160, 107.200], ["M9", 240.160, 111.200], ["M9", 240.160, 115.200], ["M9", 246.160, 103.200], ["M9", 246.160, 107.200], ["M9", 246.160, 111.200], ["M9", 246.160, 115.200], ["M9", 252.160, 103.200], ["M9", 252.160, 107.200], ["M9", 252.160, 111.200], ["M9", 252.160, 115.200], ["M9", 240.160, 153.200], ["M9", 240.160, 157.200], ["M9", 240.160, 161.200], ["M9", 240.160, 165.200], ["M9", 246.160, 153.200], ["M9", 246.160, 157.200], ["M9", 246.160, 161.200], ["M9", 246.160, 165.200], ["M9", 252.160, 153.200], ["M9", 252.160, 157.200], ["M9", 252.160, 161.200], ["M9", 252.160, 165.200], ["M9", 240.160, 203.200], ["M9", 240.160, 207.200], ["M9", 240.160, 211.200], ["M9", 240.160, 215.200], ["M9", 246.160, 203.200], ["M9", 246.160, 207.200], ["M9", 246.160, 211.200], ["M9", 246.160, 215.200], ["M9", 252.160, 203.200], ["M9", 252.160, 207.200], ["M9", 252.160, 211.200], ["M9", 252.160, 215.200], ["M9", 240.160, 253.200], ["M9", 240.160, 257.200], ["M9", 240.160, 261.200], ["M9", 240.160, 265.200], ["M9", 246.160, 253.200], ["M9", 246.160, 257.200], ["M9", 246.160, 261.200], ["M9", 246.160, 265.200], ["M9", 252.160, 253.200], ["M9", 252.160, 257.200], ["M9", 252.160, 261.200], ["M9", 252.160, 265.200], ["M9", 240.160, 303.200], ["M9", 240.160, 307.200], ["M9", 240.160, 311.200], ["M9", 240.160, 315.200], ["M9", 246.160, 303.200], ["M9", 246.160, 307.200], ["M9", 246.160, 311.200], ["M9", 246.160, 315.200], ["M9", 252.160, 303.200], ["M9", 252.160, 307.200], ["M9", 252.160, 311.200], ["M9", 252.160, 315.200], ["M9", 240.160, 353.200], ["M9", 240.160, 357.200], ["M9", 240.160, 361.200], ["M9", 240.160, 365.200], ["M9", 246.160, 353.200], ["M9", 246.160, 357.200], ["M9", 246.160, 361.200], ["M9", 246.160, 365.200], ["M9", 252.160, 353.200], ["M9", 252.160, 357.200], ["M9", 252.160, 361.200], ["M9", 252.160, 365.200], ["M9", 240.160, 403.200], ["M9", 240.160, 407.200], ["M9", 240.160, 411.200], ["M9", 240.160, 415.200], ["M9", 246.160, 403.200], ["M9", 246.160, 407.200], ["M9", 246.160, 411.200], ["M9", 246.160, 415.200], ["M9", 252.160, 403.200], ["M9", 252.160, 407.200], ["M9", 252.160, 411.200], ["M9", 252.160, 415.200], ["M9", 240.160, 453.200], ["M9", 240.160, 457.200], ["M9", 240.160, 461.200], ["M9", 240.160, 465.200], ["M9", 246.160, 453.200], ["M9", 246.160, 457.200], ["M9", 246.160, 461.200], ["M9", 246.160, 465.200], ["M9", 252.160, 453.200], ["M9", 252.160, 457.200], ["M9", 252.160, 461.200], ["M9", 252.160, 465.200], ["M9", 240.160, 503.200], ["M9", 240.160, 507.200], ["M9", 240.160, 511.200], ["M9", 240.160, 515.200], ["M9", 246.160, 503.200], ["M9", 246.160, 507.200], ["M9", 246.160, 511.200], ["M9", 246.160, 515.200], ["M9", 252.160, 503.200], ["M9", 252.160, 507.200], ["M9", 252.160, 511.200], ["M9", 252.160, 515.200], ["M9", 72.160, 3.200], ["M9", 72.160, 7.200], ["M9", 72.160, 11.200], ["M9", 72.160, 15.200], ["M9", 78.160, 3.200], ["M9", 78.160, 7.200], ["M9", 78.160, 11.200], ["M9", 78.160, 15.200], ["M9", 84.160, 3.200], ["M9", 84.160, 7.200], ["M9", 84.160, 11.200], ["M9", 84.160, 15.200], ["M9", 72.160, 53.200], ["M9", 72.160, 57.200], ["M9", 72.160, 61.200], ["M9", 72.160, 65.200], ["M9", 78.160, 53.200], ["M9", 78.160, 57.200], ["M9", 78.160, 61.200], ["M9", 78.160, 65.200], ["M9", 84.160, 53.200], ["M9", 84.160, 57.200], ["M9", 84.160, 61.200], ["M9", 84.160, 65.200], ["M9", 72.160, 103.200], ["M9", 72.160, 107.200], ["M9", 72.160, 111.200], ["M9", 72.160, 115.200], ["M9", 78.160, 103.200], ["M9", 78.160, 107.200], ["M9", 78.160, 111.200], ["M9", 78.160, 115.200], ["M9", 84.160, 103.200], ["M9", 84.160, 107.200], ["M9", 84.160, 111.200], ["M9", 84.160, 115.200], ["M9", 72.160, 153.200], ["M9", 72.160, 157.200], ["M9", 72.160, 161.200], ["M9", 72.160, 165.200], ["M9", 78.160, 153.200], ["M9", 78.160, 157.200], ["M9", 78.160, 161.200], ["M9", 78.160, 165.200], ["M9", 84.160, 153.200], ["M9", 84.160, 157.200], ["M9", 84.160, 161.200], ["M9", 84.160, 165.200], ["M9", 72.160, 203.200], ["M9", 72.160, 207.200], ["M9", 72.160, 211.200], ["M9", 72.160, 215.200], ["M9", 78.160, 203.200], ["M9", 78.160, 207.200], ["M9", 78.160, 211.200], ["M9", 78.160, 215.200], ["M9", 84.160, 203.200], ["M9", 84.160, 207.200], ["M9", 84.160, 211.200], ["M9", 84.160, 215.200], ["M9", 72.160, 253.200], ["M9", 72.160, 257.200], ["M9", 72.160, 261.200], ["M9", 72.160, 265.200], ["M9", 78.160, 253.200], ["M9", 78.160, 257.200], ["M9", 78.160, 261.200], ["M9", 78.160, 265.200], ["M9", 84.160, 253.200], ["M9", 84.160, 257.200], ["M9", 84.160, 261.200], ["M9", 84.160, 265.200], ["M9", 72.160, 303.200], ["M9", 72.160, 307.200], ["M9", 72.160, 311.200], ["M9", 72.160, 315.200], ["M9", 78.160, 303.200], ["M9", 78.160, 307.200], ["M9", 78.160, 311.200], ["M9", 78.160, 315.200], ["M9", 84.160, 303.200], ["M9", 84.160, 307.200], ["M9", 84.160, 311.200], ["M9", 84.160, 315.200], ["M9", 72.160, 353.200], ["M9", 72.160, 357.200], ["M9", 72.160, 361.200], ["M9", 72.160, 365.200], ["M9", 78.160, 353.200], ["M9", 78.160, 357.200], ["M9", 78.160, 361.200], ["M9", 78.160, 365.200], ["M9", 84.160, 353.200], ["M9", 84.160, 357.200], ["M9", 84.160, 361.200], ["M9", 84.160, 365.200], ["M9", 72.160, 403.200], ["M9", 72.160, 407.200], ["M9", 72.160, 411.200], ["M9", 72.160, 415.200], ["M9", 78.160, 403.200], ["M9", 78.160, 407.200], ["M9", 78.160, 411.200], ["M9", 78.160, 415.200], ["M9", 84.160, 403.200], ["M9", 84.160, 407.200], ["M9", 84.160, 411.200], ["M9", 84.160, 415.200], ["M9", 72.160, 453.200], ["M9", 72.160, 457.200], ["M9", 72.160, 461.200], ["M9", 72.160, 465.200], ["M9", 78.160, 453.200], ["M9", 78.160, 457.200], ["M9", 78.160, 461.200], ["M9", 78.160, 465.200], ["M9", 84.160, 453.200], ["M9", 84.160, 457.200], ["M9", 84.160, 461.200], ["M9", 84.160, 465.200], ["M9", 72.160, 503.200], ["M9", 72.160, 507.200], ["M9", 72.160, 511.200], ["M9", 72.160, 515.200], ["M9", 78.160, 503.200], ["M9", 78.160, 507.200], ["M9", 78.160, 511.200], ["M9", 78.160, 515.200], ["M9", 84.160, 503.200], ["M9", 84.160, 507.200], ["M9", 84.160, 511.200], ["M9", 84.160, 515.200], ["M9", 126.160, 3.200], ["M9", 126.160, 7.200], ["M9", 126.160, 11.200], ["M9", 126.160, 15.200], ["M9", 132.160, 3.200], ["M9", 132.160, 7.200], ["M9", 132.160, 11.200], ["M9", 132.160, 15.200], ["M9", 126.160, 53.200], ["M9", 126.160, 57.200], ["M9", 126.160, 61.200], ["M9", 126.160, 65.200], ["M9", 132.160, 53.200], ["M9", 132.160, 57.200], ["M9", 132.160, 61.200], ["M9", 132.160, 65.200], ["M9", 126.160, 103.200], ["M9", 126.160, 107.200], ["M9", 126.160, 111.200], ["M9", 126.160, 115.200], ["M9", 132.160, 103.200], ["M9", 132.160, 107.200], ["M9", 132.160, 111.200], ["M9", 132.160, 115.200], ["M9", 126.160, 153.200], ["M9", 126.160, 157.200], ["M9", 126.160, 161.200], ["M9", 126.160, 165.200], ["M9", 132.160, 153.200], ["M9", 132.160, 157.200], ["M9", 132.160, 161.200], ["M9", 132.160, 165.200], ["M9", 126.160, 203.200], ["M9", 126.160, 207.200], ["M9", 126.160, 211.200], ["M9", 126.160, 215.200], ["M9", 132.160, 203.200], ["M9", 132.160, 207.200], ["M9", 132.160, 211.200], ["M9", 132.160, 215.200], ["M9", 126.160, 253.200], ["M9", 126.160, 257.200], ["M9", 126.160, 261.200], ["M9", 126.160, 265.200], ["M9", 132.160, 253.200], ["M9", 132.160, 257.200], ["M9", 132.160, 261.200], ["M9", 132.160, 265.200], ["M9", 126.160, 303.200], ["M9", 126.160, 307.200], ["M9", 126.160, 311.200], ["M9", 126.160, 315.200], ["M9", 132.160, 303.200], ["M9", 132.160, 307.200], ["M9", 132.160, 311.200], ["M9", 132.160, 315.200], ["M9", 126.160, 353.200], ["M9", 126.160, 357.200], ["M9", 126.160, 361.200], ["M9", 126.160, 365.200], ["M9", 132.160, 353.200], ["M9", 132.160, 357.200], ["M9", 132.160, 361.200], ["M9", 132.160, 365.200], ["M9", 126.160, 403.200], ["M9", 126.160, 407.200], ["M9", 126.160, 411.200], ["M9", 126.160, 415.200], ["M9", 132.160, 403.200], ["M9", 132.160, 407.200], ["M9", 132.160, 411.200], ["M9", 132.160, 415.200], ["M9", 126.160, 453.200], ["M9", 126.160, 457.200], ["M9", 126.160, 461.200], ["M9", 126.160, 465.200], ["M9", 132.160, 453.200], ["M9", 132.160, 457.200], ["M9", 132.160, 461.200], ["M9", 132.160, 465.200], ["M9", 126.160, 503.200], ["M9", 126.160, 507.200], ["M9", 126.160, 511.200], ["M9", 126.160, 515.200], ["M9", 132.160, 503.200], ["M9", 132.160, 507.200], ["M9", 132.160, 511.200], ["M9", 132.160, 515.200], ["M9", 174.160, 3.200], ["M9", 174.160, 7.200], ["M9", 174.160, 11.200], ["M9", 174.160, 15.200], ["M9", 180.160, 3.200], ["M9", 180.160, 7.200], ["M9", 180.160, 11.200], ["M9", 180.160, 15.200], ["M9", 186.160, 3.200], ["M9", 186.160, 7.200], ["M9", 186.160, 11.200], ["M9", 186.160, 15.200], ["M9", 174.160, 53.200], ["M9", 174.160, 57.200], ["M9", 174.160, 61.200], ["M9", 174.160, 65.200], ["M9", 180.160, 53.200], ["M9", 180.160, 57.200], ["M9", 180.160, 61.200], ["M9", 180.160, 65.200], ["M9", 186.160, 53.200], ["M9", 186.160, 57.200], ["M9", 186.160, 61.200], ["M9", 186.160, 65.200], ["M9", 174.160, 103.200], ["M9", 174.160, 107.200], ["M9", 174.160, 111.200], ["M9", 174.160, 115.200], ["M9", 180.160, 103.200], ["M9", 180.160, 107.200], ["M9", 180.160, 111.200], ["M9", 180.160, 115.200], ["M9", 186.160, 103.200], ["M9", 186.160, 107.200], ["M9", 186.160, 111.200], ["M9", 186.160, 115.200], ["M9", 174.160, 153.200], ["M9", 174.160, 157.200], ["M9", 174.160, 161.200], ["M9", 174.160, 165.200], ["M9", 180.160, 153.200], ["M9", 180.160, 157.200], ["M9", 180.160, 161.200], ["M9", 180.160, 165.200], ["M9", 186.160, 153.200], ["M9", 186.160, 157.200], ["M9", 186.160, 161.200], ["M9", 186.160, 165.200], ["M9", 174.160, 203.200], ["M9", 174.160, 207.200], ["M9", 174.160, 211.200], ["M9", 174.160, 215.200], ["M9", 180.160, 203.200], ["M9", 180.160, 207.200], ["M9", 180.160, 211.200], ["M9", 180.160, 215.200], ["M9", 186.160, 203.200], ["M9", 186.160, 207.200], ["M9", 186.160, 211.200], ["M9", 186.160, 215.200], ["M9", 174.160, 253.200], ["M9", 174.160, 257.200], ["M9", 174.160, 261.200], ["M9", 174.160, 265.200], ["M9", 180.160, 253.200], ["M9", 180.160, 257.200], ["M9", 180.160, 261.200], ["M9", 180.160, 265.200], ["M9", 186.160, 253.200], ["M9", 186.160, 257.200], ["M9", 186.160, 261.200], ["M9", 186.160, 265.200], ["M9", 174.160, 303.200], ["M9", 174.160, 307.200], ["M9", 174.160, 311.200], ["M9", 174.160, 315.200], ["M9", 180.160, 303.200], ["M9", 180.160, 307.200], ["M9", 180.160, 311.200], ["M9", 180.160, 315.200], ["M9", 186.160, 303.200], ["M9", 186.160, 307.200], ["M9", 186.160, 311.200], ["M9", 186.160, 315.200], ["M9", 174.160, 353.200], ["M9", 174.160, 357.200], ["M9", 174.160, 361.200], ["M9", 174.160, 365.200], ["M9", 180.160, 353.200], ["M9", 180.160, 357.200], ["M9", 180.160, 361.200], ["M9", 180.160, 365.200], ["M9", 186.160, 353.200], ["M9", 186.160, 357.200], ["M9", 186.160, 361.200], ["M9", 186.160, 365.200], ["M9", 174.160, 403.200], ["M9", 174.160, 407.200], ["M9", 174.160, 411.200], ["M9", 174.160, 415.200], ["M9", 180.160, 403.200], ["M9", 180.160, 407.200], ["M9", 180.160, 411.200], ["M9", 180.160, 415.200], ["M9", 186.160, 403.200], ["M9", 186.160, 407.200], ["M9", 186.160, 411.200], ["M9", 186.160, 415.200], ["M9", 174.160, 453.200], ["M9", 174.160, 457.200], ["M9", 174.160, 461.200], ["M9", 174.160, 465.200], ["M9", 180.160, 453.200], ["M9", 180.160, 457.200], ["M9", 180.160, 461.200], ["M9", 180.160, 465.200], ["M9", 186.160, 453.200], ["M9", 186.160, 457.200], ["M9", 186.160, 461.200], ["M9", 186.160, 465.200], ["M9", 174.160, 503.200], ["M9", 174.160, 507.200], ["M9", 174.160, 511.200], ["M9", 174.160, 515.200], ["M9", 180.160, 503.200], ["M9", 180.160, 507.200], ["M9", 180.160, 511.200], ["M9", 180.160, 515.200], ["M9", 186.160, 503.200], ["M9", 186.160, 507.200], ["M9", 186.160, 511.200], ["M9", 186.160, 515.200]]
sources.VSS = [["M9", 9.160, 28.200], ["M9", 9.160, 32.200], ["M9", 9.160, 36.200], ["M9", 9.160, 40.200], ["M9", 15.160, 28.200], ["M9", 15.160, 32.200], ["M9", 15.160, 36.200], ["M9", 15.160, 40.200], ["M9", 9.160, 78.200], ["M9", 9.160, 82.200], ["M9", 9.160, 86.200], ["M9", 9.160, 90.200], ["M9", 15.160, 78.200], ["M9", 15.160, 82.200], ["M9", 15.160, 86.200], ["M9", 15.160, 90.200], ["M9", 9.160, 128.200], ["M9", 9.160, 132.200], ["M9", 9.160, 136.200], ["M9", 9.160, 140.200], ["M9", 15.160, 128.200], ["M9", 15.160, 132.200], ["M9", 15.160, 136.200], ["M9", 15.160, 140.200], ["M9", 9.160, 178.200], ["M9", 9.160, 182.200], ["M9", 9.160, 186.200], ["M9", 9.160, 190.200], ["M9", 15.160, 178.200], ["M9", 15.160, 182.200], ["M9", 15.160, 186.200], ["M9", 15.160, 190.200], ["M9", 9.160, 228.200], ["M9", 9.160, 232.200], ["M9", 9.160, 236.200], ["M9", 9.160, 240.200], ["M9", 15.160, 228.200], ["M9", 15.160, 232.200], ["M9", 15.160, 236.200], ["M9", 15.160, 240.200], ["M9", 9.160, 278.200], ["M9", 9.160, 282.200], ["M9", 9.160, 286.200], ["M9", 9.160, 290.200], ["M9", 15.160, 278.200], ["M9", 15.160, 282.200], ["M9", 15.160, 286.200], ["M9", 15.160, 290.200], ["M9", 9.160, 328.200], ["M9", 9.160, 332.200], ["M9", 9.160, 336.200], ["M9", 9.160, 340.200], ["M9", 15.160, 328.200], ["M9", 15.160, 332.200], ["M9", 15.160, 336.200], ["M9", 15.160, 340.200], ["M9", 9.160, 378.200], ["M9", 9.160, 382.200], ["M9", 9.160, 386.200], ["M9", 9.160, 390.200], ["M9", 15.160, 378.200], ["M9", 15.160, 382.200], ["M9", 15.160, 386.200], ["M9", 15.160, 390.200], ["M9", 9.160, 428.200], ["M9", 9.160, 432.200], ["M9", 9.160, 436.200], ["M9", 9.160, 440.200], ["M9", 15.160, 428.200], ["M9", 15.160, 432.200], ["M9", 15.160, 436.200], ["M9", 15.160, 440.200], ["M9", 9.160, 478.200], ["M9", 9.160, 482.200], ["M9", 9.160, 486.200], ["M9", 9.160, 490.200], ["M9", 15.160, 478.200], ["M9", 15.160, 482.200], ["M9", 15.160, 486.200], ["M9", 15.160, 490.200], ["M9", 33.160, 78.200], ["M9", 33.160, 82.200], ["M9", 33.160, 86.200], ["M9", 33.160, 90.200], ["M9", 39.160, 78.200], ["M9", 39.160, 82.200], ["M9", 39.160, 86.200], ["M9", 39.160, 90.200], ["M9", 33.160, 128.200], ["M9", 33.160, 132.200], ["M9", 33.160, 136.200], ["M9", 33.160, 140.200], ["M9", 39.160, 128.200], ["M9", 39.160, 132.200], ["M9", 39.160, 136.200], ["M9", 39.160, 140.200], ["M9", 33.160, 178.200], ["M9", 33.160, 182.200], ["M9", 33.160, 186.200], ["M9", 33.160, 190.200], ["M9", 39.160, 178.200], ["M9", 39.160, 182.200], ["M9", 39.160, 186.200], ["M9", 39.160, 190.200], ["M9", 33.160, 228.200], ["M9", 33.160, 232.200], ["M9", 33.160, 236.200], ["M9", 33.160, 240.200], ["M9", 39.160, 228.200], ["M9", 39.160, 232.200], ["M9", 39.160, 236.200], ["M9", 39.160, 240.200], ["M9", 33.160, 278.200], ["M9", 33.160, 282.200], ["M9", 33.160, 286.200], ["M9", 33.160, 290.200], ["M9", 39.160, 278.200], ["M9", 39.160, 282.200], ["M9", 39.160, 286.200], ["M9", 39.160, 290.200], ["M9", 33.160, 328.200], ["M9", 33.160, 332.200], ["M9", 33.160, 336.200], ["M9", 33.160, 340.200], ["M9", 39.160, 328.200], ["M9", 39.160, 332.200], ["M9", 39.160, 336.200], ["M9", 39.160, 340.200], ["M9", 33.160, 378.200], ["M9", 33.160, 382.200], ["M9", 33.160, 386.200], ["M9", 33.160, 390.200], ["M9", 39.160, 378.200], ["M9", 39.160, 382.200], ["M9", 39.160, 386.200], ["M9", 39.160, 390.200], ["M9", 33.160, 428.200], ["M9", 33.160, 432.200], ["M9", 33.160, 436.200], ["M9", 33.160, 440.200], ["M9", 39.160, 428.200], ["M9", 39.160, 432.200], ["M9", 39.160, 436.200], ["M9", 39.160, 440.200], ["M9", 219.160, 78.200], ["M9", 219.160, 82.200], ["M9", 219.160, 86.200], ["M9", 219.160, 90.200], ["M9", 225.160, 78.200], ["M9", 225.160, 82.200], ["M9", 225.160, 86.200], ["M9", 225.160, 90.200], ["M9", 219.160, 128.200], ["M9", 219.160, 132.200], ["M9", 219.160, 136.200], ["M9", 219.160, 140.200], ["M9", 225.160, 128.200], ["M9", 225.160, 132.200], ["M9", 225.160, 136.200], ["M9", 225.160, 140.200], ["M9", 219.160, 178.200], ["M9", 219.160, 182.200], ["M9", 219.160, 186.200], ["M9", 219.160, 190.200], ["M9", 225.160, 178.200], ["M9", 225.160, 182.200], ["M9", 225.160, 186.200], ["M9", 225.160, 190.200], ["M9", 219.160, 228.200], ["M9", 219.160, 232.200], ["M9", 219.160, 236.200], ["M9", 219.160, 240.200], ["M9", 225.160, 228.200], ["M9", 225.160, 232.200], ["M9", 225.160, 236.200], ["M9", 225.160, 240.200], ["M9", 219.160, 278.200], ["M9", 219.160, 282.200], ["M9", 219.160, 286.200], ["M9", 219.160, 290.200], ["M9", 225.160, 278.200], ["M9", 225.160, 282.200], ["M9", 225.160, 286.200], ["M9", 225.160, 290.200], ["M9", 219.160, 328.200], ["M9", 219.160, 332.200], ["M9", 219.160, 336.200], ["M9", 219.160, 340.200], ["M9", 225.160, 328.200], ["M9", 225.160, 332.200], ["M9", 225.160, 336.200], ["M9", 225.160, 340.200], ["M9", 219.160, 378.200], ["M9", 219.160, 382.200], ["M9", 219.160, 386.200], ["M9", 219.160, 390.200], ["M9", 225.160, 378.200], ["M9", 225.160, 382.200], ["M9", 225.160, 386.200], ["M9", 225.160, 390.200], ["M9", 219.160, 428.200], ["M9", 219.160, 432.200], ["M9", 219.160, 436.200], ["M9", 219.160, 440.200], ["M9", 225.160, 428.200], ["M9", 225.160, 432.200], ["M9", 225.160, 436.200], ["M9", 225.160, 440.200], ["M9", 243.160, 28.200], ["M9", 243.160, 32.200], ["M9", 243.160, 36.200], ["M9", 243.160, 40.200], ["M9", 249.160, 28.200], ["M9", 249.160, 32.200], ["M9", 249.160, 36.200], ["M9", 249.160, 40.200], ["M9", 243.160, 78.200], ["M9", 243.160, 82.200], ["M9", 243.160, 86.200], ["M9", 243.160, 90.200], ["M9", 249.160, 78.200], ["M9", 249.160, 82.200], ["M9", 249.160, 86.200], ["M9", 249.160, 90.200], ["M9", 243.160, 128.200], ["M9", 243.160, 132.200], ["M9", 243.160, 136.200], ["M9", 243.160, 140.200], ["M9", 249.160, 128.200], ["M9", 249.160, 132.200], ["M9", 249.160, 136.200], ["M9", 249.160, 140.200], ["M9", 243.160, 178.200], ["M9", 243.160, 182.200], ["M9", 243.160, 186.200], ["M9", 243.160, 190.200], ["M9", 249.160, 178.200], ["M9", 249.160, 182.200], ["M9", 249.160, 186.200], ["M9", 249.160, 190.200], ["M9", 243.160, 228.200], ["M9", 243.160, 232.200], ["M9", 243.160, 236.200], ["M9", 243.160, 240.200], ["M9", 249.160, 228.200], ["M9", 249.160, 232.200], ["M9", 249.160, 236.200], ["M9", 249.160, 240.200], ["M9", 243.160, 278.200], ["M9", 243.160, 282.200], ["M9", 243.160, 286.200], ["M9", 243.160, 290.200], ["M9", 249.160, 278.200], ["M9", 249.160, 282.200], ["M9", 249.160, 286.200], ["M9", 249.160, 290.200], ["M9", 243.160, 328.200], ["M9", 243.160, 332.200], ["M9", 243.160, 336.200], ["M9", 243.160, 340.200], ["M9", 249.160, 328.200], ["M9", 249.160, 332.200], ["M9", 249.160, 336.200], ["M9", 249.160, 340.200], ["M9", 243.160, 378.200], ["M9", 243.160, 382.200], ["M9", 243.160, 386.200], ["M9", 243.160, 390.200], ["M9", 249.160, 378.200], ["M9", 249.160, 382.200], ["M9", 249.160, 386.200], ["M9", 249.160, 390.200], ["M9", 243.160, 428.200], ["M9", 243.160, 432.200], ["M9", 243.160, 436.200], ["M9", 243.160, 440.200], ["M9", 249.160, 428.200], ["M9", 249.160, 432.200], ["M9", 249.160, 436.200], ["M9", 249.160, 440.200], ["M9", 243.160, 478.200], ["M9", 243.160, 482.200], ["M9", 243.160, 486.200], ["M9", 243.160, 490.200], ["M9", 249.160, 478.200], ["M9", 249.160, 482.200], ["M9", 249.160, 486.200], ["M9", 249.160, 490.200], ["M9", 51.160, 28.200], ["M9", 51.160, 32.200], ["M9", 51.160, 36.200], ["M9", 51.160, 40.200], ["M9", 57.160, 28.200], ["M9", 57.160, 32.200], ["M9", 57.160, 36.200], ["M9", 57.160, 40.200], ["M9", 51.160, 478.200], ["M9", 51.160, 482.200], ["M9", 51.160, 486.200], ["M9", 51.160, 490.200], ["M9", 57.160, 478.200], ["M9", 57.160, 482.200], ["M9", 57.160, 486.200], ["M9", 57.160, 490.200], ["M9", 99.160, 28.200], ["M9", 99.160, 32.200], ["M9", 99.160, 36.200], ["M9", 99.160, 40.200], ["M9", 105.160, 28.200], ["M9", 105.160, 32.200], ["M9", 105.160, 36.200], ["M9", 105.160, 40.200], ["M9", 111.160, 28.200], ["M9", 111.160, 32.200], ["M9", 111.160, 36.200], ["M9", 111.160, 40.200], ["M9", 99.160, 78.200], ["M9", 99.160, 82.200], ["M9", 99.160, 86.200], ["M9", 99.160, 90.200], ["M9", 105.160, 78.200], ["M9", 105.160, 82.200], ["M9", 105.160, 86.200], ["M9", 105.160, 90.200], ["M9", 111.160, 78.200], ["M9", 111.160, 82.200], ["M9", 111.160, 86.200], ["M9", 111.160, 90.200], ["M9", 99.160, 128.200], ["M9", 99.160, 132.200], ["M9", 99.160, 136.200], ["M9", 99.160, 140.200], ["M9", 105.160, 128.200], ["M9", 105.160, 132.200], ["M9", 105.160, 136.200], ["M9", 105.160, 140.200], ["M9", 111.160, 128.200], ["M9", 111.160, 132.200], ["M9", 111.160, 136.200], ["M9", 111.160, 140.200], ["M9", 99.160, 178.200], ["M9", 99.160, 182.200], ["M9", 99.160, 186.200], ["M9", 99.160, 190.200], ["M9", 105.160, 178.200], ["M9", 105.160, 182.200], ["M9", 105.160, 186.200], ["M9", 105.160, 190.200], ["M9", 111.160, 178.200], ["M9", 111.160, 182.200], ["M9", 111.160, 186.200], ["M9", 111.160, 190.200], ["M9", 99.160, 228.200], ["M9", 99.160, 232.200], ["M9", 99.160, 236.200], ["M9", 99.160, 240.200], ["M9", 105.160, 228.200], ["M9", 105.160, 232.200], ["M9", 105.160, 236.200], ["M9", 105.160, 240.200], ["M9", 111.160, 228.200], ["M9", 111.160, 232.200], ["M9", 111.160, 236.200], ["M9", 111.160, 240.200], ["M9", 99.160, 278.200], ["M9", 99.160, 282.200], ["M9", 99.160, 286.200], ["M9", 99.160, 290.200], ["M9", 105.160, 278.200], ["M9", 105.160, 282.200], ["M9", 105.160, 286.200], ["M9", 105.160, 290.200], ["M9", 111.160, 278.200], ["M9", 111.160, 282.200], ["M9", 111.160, 286.200], ["M9", 111.160, 290.200], ["M9", 99.160, 328.200], ["M9", 99.160, 332.200], ["M9", 99.160, 336.200], ["M9", 99.160, 340.200], ["M9", 105.160, 328.200], ["M9", 105.160, 332.200], ["M9", 105.160, 336.200], ["M9", 105.160, 340.200], ["M9", 111.160, 328.200], ["M9", 111.160, 332.200], ["M9", 111.160, 336.200], ["M9", 111.160, 340.200], ["M9", 99.160, 378.200], ["M9", 99.160, 382.200], ["M9", 99.160, 386.200], ["M9", 99.160, 390.200], ["M9", 105.160, 378.200], ["M9", 105.160, 382.200], ["M9", 105.160, 386.200], ["M9", 105.160, 390.200], ["M9", 111.160, 378.200], ["M9", 111.160, 382.200], ["M9", 111.160, 386.200], ["M9", 111.160, 390.200], ["M9", 99.160, 428.200], ["M9", 99.160, 432.200], ["M9", 99.160, 436.200], ["M9", 99.160, 440.200], ["M9", 105.160, 428.200], ["M9", 105.160, 432.200], ["M9", 105.160, 436.200], ["M9", 105.160, 440.200], ["M9", 111.160, 428.200], ["M9", 111.160, 432.200], ["M9", 111.160, 436.200], ["M9", 111.160, 440.200], ["M9", 99.160, 478.200], ["M9", 99.160, 482.200], ["M9", 99.160, 486.200], ["M9", 99.160, 490.200], ["M9", 105.160, 478.200], ["M9", 105.160, 482.200], ["M9", 105.160, 486.200], ["M9", 105.160, 490.200], ["M9", 111.160, 478.200], ["M9", 111.160, 482.200], ["M9", 111.160, 486.200], ["M9", 111.160, 490.200], ["M9", 147.160, 28.200], ["M9", 147.160, 32.200], ["M9", 147.160, 36.200], ["M9", 147.160, 40.200], ["M9", 153.160, 28.200], ["M9", 153.160, 32.200], ["M9", 153.160, 36.200], ["M9", 153.160, 40.200], ["M9", 159.160, 28.200], ["M9", 159.160, 32.200], ["M9", 159.160, 36.200], ["M9", 159.160, 40.200], ["M9", 147.160, 78.200], ["M9", 147.160, 82.200], ["M9", 147.160, 86.200], ["M9", 147.160, 90.200], ["M9", 153.160, 78.200], ["M9", 153.160, 82.200], ["M9", 153.160, 86.200], ["M9", 153.160, 90.200], ["M9", 159.160, 78.200], ["M9", 159.160, 82.200], ["M9", 159.160, 86.200], ["M9", 159.160, 90.200], ["M9", 147.160, 128.200], ["M9", 147.160, 132.200], ["M9", 147.160, 136.200], ["M9", 147.160, 140.200], ["M9", 153.160, 128.200], ["M9", 153.160, 132.200], ["M9", 153.160, 136.200], ["M9", 153.160, 140.200], ["M9", 159.160, 128.200], ["M9", 159.160, 132.200], ["M9", 159.160, 136.200], ["M9", 159.160, 140.200], ["M9", 147.160, 178.200], ["M9", 147.160, 182.200], ["M9", 147.160, 186.200], ["M9", 147.160, 190.200], ["M9", 153.160, 178.200], ["M9", 153.160, 182.200], ["M9", 153.160, 186.200], ["M9", 153.160, 190.200], ["M9", 159.160, 178.200], ["M9", 159.160, 182.200], ["M9", 159.160, 186.200], ["M9", 159.160, 190.200], ["M9", 147.160, 228.200], ["M9", 147.160, 232.200], ["M9", 147.160, 236.200], ["M9", 147.160, 240.200], ["M9", 153.160, 228.200], ["M9", 153.160, 232.200], ["M9", 153.160, 236.200], ["M9", 153.160, 240.200], ["M9", 159.160, 228.200], ["M9", 159.160, 232.200], ["M9", 159.160, 236.200], ["M9", 159.160, 240.200], ["M9", 147.160, 278.200], ["M9", 147.160, 282.200], ["M9", 147.160, 286.200], ["M9", 147.160, 290.200], ["M9", 153.160, 278.200], ["M9", 153.160, 282.200], ["M9", 153.160, 286.200], ["M9", 153.160, 290.200], ["M9", 159.160, 278.200], ["M9", 159.160, 282.200], ["M9", 159.160, 286.200], ["M9", 159.160, 290.200], ["M9", 147.160, 328.200], ["M9", 147.160, 332.200], ["M9", 147.160, 336.200], ["M9", 147.160, 340.200], ["M9", 153.160, 328.200], ["M9", 153.160, 332.200], ["M9", 153.160, 336.200], ["M9", 153.160, 340.200], ["M9", 159.160, 328.200], ["M9", 159.160, 332.200], ["M9", 159.160, 336.200], ["M9", 159.160, 340.200], ["M9", 147.160, 378.200], ["M9", 147.160, 382.200], ["M9", 147.160, 386.200], ["M9", 147.160, 390.200], ["M9", 153.160, 378.200], ["M9", 153.160, 382.200], ["M9", 153.160, 386.200], ["M9", 153.160, 390.200], ["M9", 159.160, 378.200], ["M9", 159.160, 382.200], ["M9", 159.160, 386.200], ["M9", 159.160, 390.200], ["M9", 147.160, 428.200], ["M9", 147.160, 432.200], ["M9", 147.160, 436.200], ["M9", 147.160, 440.200], ["M9", 153.160, 428.200], ["M9", 153.160, 432.200], ["M9", 153.160, 436.200], ["M9", 153.160, 440.200], ["M9", 159.160, 428.200], ["M9", 159.160, 432.200], ["M9", 159.160, 436.200], ["M9", 159.160, 440.200], ["M9", 147.160, 478.200], ["M9", 147.160, 482.200], ["M9", 147.160, 486.200], ["M9", 147.160, 490.200], ["M9", 153.160, 478.200], ["M9", 153.160, 482.200], ["M9", 153.160, 486.200], ["M9", 153.160, 490.200], ["M9", 159.160, 478.200], ["M9", 159.160, 482.200], ["M9", 159.160, 486.200], ["M9", 159.160, 490.200], ["M9", 201.160, 28.200], ["M9", 201.160, 32.200], ["M9", 201.160, 36.200], ["M9", 201.160, 40.200], ["M9", 207.160, 28.200], ["M9", 207.160, 32.200], ["M9", 207.160, 36.200], ["M9", 207.160, 40.200], ["M9", 201.160, 478.200], ["M9", 201.160, 482.200], ["M9", 201.160, 486.200], ["M9", 201.160, 490.200], ["M9", 207.160, 478.200], ["M9", 207.160, 482.200], ["M9", 207.160, 486.200], ["M9", 207.160, 490.200]]
