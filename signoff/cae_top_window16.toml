include = "signoff/cae_top_window16.limits.toml"
design = "designs/cae_top_window16.json"

[files]
synth = "build/cae_top_window16/synth/cae_top.v"
def = "build/cae_top_window16/final/cae_top.def"
gds = "build/cae_top_window16/final/cae_top.gds"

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
lef = "build/cae_slice_window16/views/cae_slice.lef"
gds = "build/cae_slice_window16/final/cae_slice.gds"
lib = { slow = "build/cae_slice_window16/views/cae_slice_slow.lib", fast = "build/cae_slice_window16/views/cae_slice_fast.lib", typical = "build/cae_slice_window16/views/cae_slice_typical.lib" }
report = "build/signoff/cae_slice_window16/report.json"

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
# Written by scripts/bumps.py from the window-16 top's final DEF (outline A), with the slice's final DEF and the
# SRAMs' LEF (--slice-def, --lef), so that pad columns stand over every SRAM group of the slices besides the
# 50 um grid.
# Over the SRAM groups (x 8.000, 11.944, 165.608, 169.552) a pad stands on every row of both rails along each group, 25 um apart.
sources.VDD = [["M9", 6.160, 16.800], ["M9", 6.160, 20.800], ["M9", 6.160, 24.800], ["M9", 6.160, 28.800], ["M9", 12.160, 16.800], ["M9", 12.160, 20.800], ["M9", 12.160, 24.800], ["M9", 12.160, 28.800], ["M9", 6.160, 316.800], ["M9", 6.160, 320.800], ["M9", 6.160, 324.800], ["M9", 6.160, 328.800], ["M9", 12.160, 316.800], ["M9", 12.160, 320.800], ["M9", 12.160, 324.800], ["M9", 12.160, 328.800], ["M9", 6.160, 116.800], ["M9", 6.160, 120.800], ["M9", 6.160, 124.800], ["M9", 6.160, 128.800], ["M9", 12.160, 116.800], ["M9", 12.160, 120.800], ["M9", 12.160, 124.800], ["M9", 12.160, 128.800], ["M9", 18.160, 116.800], ["M9", 18.160, 120.800], ["M9", 18.160, 124.800], ["M9", 18.160, 128.800], ["M9", 6.160, 166.800], ["M9", 6.160, 170.800], ["M9", 6.160, 174.800], ["M9", 6.160, 178.800], ["M9", 12.160, 166.800], ["M9", 12.160, 170.800], ["M9", 12.160, 174.800], ["M9", 12.160, 178.800], ["M9", 18.160, 166.800], ["M9", 18.160, 170.800], ["M9", 18.160, 174.800], ["M9", 18.160, 178.800], ["M9", 6.160, 216.800], ["M9", 6.160, 220.800], ["M9", 6.160, 224.800], ["M9", 6.160, 228.800], ["M9", 12.160, 216.800], ["M9", 12.160, 220.800], ["M9", 12.160, 224.800], ["M9", 12.160, 228.800], ["M9", 18.160, 216.800], ["M9", 18.160, 220.800], ["M9", 18.160, 224.800], ["M9", 18.160, 228.800], ["M9", 162.160, 116.800], ["M9", 162.160, 120.800], ["M9", 162.160, 124.800], ["M9", 162.160, 128.800], ["M9", 168.160, 116.800], ["M9", 168.160, 120.800], ["M9", 168.160, 124.800], ["M9", 168.160, 128.800], ["M9", 162.160, 166.800], ["M9", 162.160, 170.800], ["M9", 162.160, 174.800], ["M9", 162.160, 178.800], ["M9", 168.160, 166.800], ["M9", 168.160, 170.800], ["M9", 168.160, 174.800], ["M9", 168.160, 178.800], ["M9", 162.160, 216.800], ["M9", 162.160, 220.800], ["M9", 162.160, 224.800], ["M9", 162.160, 228.800], ["M9", 168.160, 216.800], ["M9", 168.160, 220.800], ["M9", 168.160, 224.800], ["M9", 168.160, 228.800], ["M9", 162.160, 16.800], ["M9", 162.160, 20.800], ["M9", 162.160, 24.800], ["M9", 162.160, 28.800], ["M9", 168.160, 16.800], ["M9", 168.160, 20.800], ["M9", 168.160, 24.800], ["M9", 168.160, 28.800], ["M9", 174.160, 16.800], ["M9", 174.160, 20.800], ["M9", 174.160, 24.800], ["M9", 174.160, 28.800], ["M9", 162.160, 316.800], ["M9", 162.160, 320.800], ["M9", 162.160, 324.800], ["M9", 162.160, 328.800], ["M9", 168.160, 316.800], ["M9", 168.160, 320.800], ["M9", 168.160, 324.800], ["M9", 168.160, 328.800], ["M9", 174.160, 316.800], ["M9", 174.160, 320.800], ["M9", 174.160, 324.800], ["M9", 174.160, 328.800], ["M9", 36.160, 16.800], ["M9", 36.160, 20.800], ["M9", 36.160, 24.800], ["M9", 36.160, 28.800], ["M9", 42.160, 16.800], ["M9", 42.160, 20.800], ["M9", 42.160, 24.800], ["M9", 42.160, 28.800], ["M9", 36.160, 66.800], ["M9", 36.160, 70.800], ["M9", 36.160, 74.800], ["M9", 36.160, 78.800], ["M9", 42.160, 66.800], ["M9", 42.160, 70.800], ["M9", 42.160, 74.800], ["M9", 42.160, 78.800], ["M9", 36.160, 116.800], ["M9", 36.160, 120.800], ["M9", 36.160, 124.800], ["M9", 36.160, 128.800], ["M9", 42.160, 116.800], ["M9", 42.160, 120.800], ["M9", 42.160, 124.800], ["M9", 42.160, 128.800], ["M9", 36.160, 166.800], ["M9", 36.160, 170.800], ["M9", 36.160, 174.800], ["M9", 36.160, 178.800], ["M9", 42.160, 166.800], ["M9", 42.160, 170.800], ["M9", 42.160, 174.800], ["M9", 42.160, 178.800], ["M9", 36.160, 216.800], ["M9", 36.160, 220.800], ["M9", 36.160, 224.800], ["M9", 36.160, 228.800], ["M9", 42.160, 216.800], ["M9", 42.160, 220.800], ["M9", 42.160, 224.800], ["M9", 42.160, 228.800], ["M9", 36.160, 266.800], ["M9", 36.160, 270.800], ["M9", 36.160, 274.800], ["M9", 36.160, 278.800], ["M9", 42.160, 266.800], ["M9", 42.160, 270.800], ["M9", 42.160, 274.800], ["M9", 42.160, 278.800], ["M9", 36.160, 316.800], ["M9", 36.160, 320.800], ["M9", 36.160, 324.800], ["M9", 36.160, 328.800], ["M9", 42.160, 316.800], ["M9", 42.160, 320.800], ["M9", 42.160, 324.800], ["M9", 42.160, 328.800], ["M9", 84.160, 16.800], ["M9", 84.160, 20.800], ["M9", 84.160, 24.800], ["M9", 84.160, 28.800], ["M9", 90.160, 16.800], ["M9", 90.160, 20.800], ["M9", 90.160, 24.800], ["M9", 90.160, 28.800], ["M9", 96.160, 16.800], ["M9", 96.160, 20.800], ["M9", 96.160, 24.800], ["M9", 96.160, 28.800], ["M9", 84.160, 66.800], ["M9", 84.160, 70.800], ["M9", 84.160, 74.800], ["M9", 84.160, 78.800], ["M9", 90.160, 66.800], ["M9", 90.160, 70.800], ["M9", 90.160, 74.800], ["M9", 90.160, 78.800], ["M9", 96.160, 66.800], ["M9", 96.160, 70.800], ["M9", 96.160, 74.800], ["M9", 96.160, 78.800], ["M9", 84.160, 116.800], ["M9", 84.160, 120.800], ["M9", 84.160, 124.800], ["M9", 84.160, 128.800], ["M9", 90.160, 116.800], ["M9", 90.160, 120.800], ["M9", 90.160, 124.800], ["M9", 90.160, 128.800], ["M9", 96.160, 116.800], ["M9", 96.160, 120.800], ["M9", 96.160, 124.800], ["M9", 96.160, 128.800], ["M9", 84.160, 166.800], ["M9", 84.160, 170.800], ["M9", 84.160, 174.800], ["M9", 84.160, 178.800], ["M9", 90.160, 166.800], ["M9", 90.160, 170.800], ["M9", 90.160, 174.800], ["M9", 90.160, 178.800], ["M9", 96.160, 166.800], ["M9", 96.160, 170.800], ["M9", 96.160, 174.800], ["M9", 96.160, 178.800], ["M9", 84.160, 216.800], ["M9", 84.160, 220.800], ["M9", 84.160, 224.800], ["M9", 84.160, 228.800], ["M9", 90.160, 216.800], ["M9", 90.160, 220.800], ["M9", 90.160, 224.800], ["M9", 90.160, 228.800], ["M9", 96.160, 216.800], ["M9", 96.160, 220.800], ["M9", 96.160, 224.800], ["M9", 96.160, 228.800], ["M9", 84.160, 266.800], ["M9", 84.160, 270.800], ["M9", 84.160, 274.800], ["M9", 84.160, 278.800], ["M9", 90.160, 266.800], ["M9", 90.160, 270.800], ["M9", 90.160, 274.800], ["M9", 90.160, 278.800], ["M9", 96.160, 266.800], ["M9", 96.160, 270.800], ["M9", 96.160, 274.800], ["M9", 96.160, 278.800], ["M9", 84.160, 316.800], ["M9", 84.160, 320.800], ["M9", 84.160, 324.800], ["M9", 84.160, 328.800], ["M9", 90.160, 316.800], ["M9", 90.160, 320.800], ["M9", 90.160, 324.800], ["M9", 90.160, 328.800], ["M9", 96.160, 316.800], ["M9", 96.160, 320.800], ["M9", 96.160, 324.800], ["M9", 96.160, 328.800], ["M9", 132.160, 16.800], ["M9", 132.160, 20.800], ["M9", 132.160, 24.800], ["M9", 132.160, 28.800], ["M9", 138.160, 16.800], ["M9", 138.160, 20.800], ["M9", 138.160, 24.800], ["M9", 138.160, 28.800], ["M9", 144.160, 16.800], ["M9", 144.160, 20.800], ["M9", 144.160, 24.800], ["M9", 144.160, 28.800], ["M9", 132.160, 66.800], ["M9", 132.160, 70.800], ["M9", 132.160, 74.800], ["M9", 132.160, 78.800], ["M9", 138.160, 66.800], ["M9", 138.160, 70.800], ["M9", 138.160, 74.800], ["M9", 138.160, 78.800], ["M9", 144.160, 66.800], ["M9", 144.160, 70.800], ["M9", 144.160, 74.800], ["M9", 144.160, 78.800], ["M9", 132.160, 116.800], ["M9", 132.160, 120.800], ["M9", 132.160, 124.800], ["M9", 132.160, 128.800], ["M9", 138.160, 116.800], ["M9", 138.160, 120.800], ["M9", 138.160, 124.800], ["M9", 138.160, 128.800], ["M9", 144.160, 116.800], ["M9", 144.160, 120.800], ["M9", 144.160, 124.800], ["M9", 144.160, 128.800], ["M9", 132.160, 166.800], ["M9", 132.160, 170.800], ["M9", 132.160, 174.800], ["M9", 132.160, 178.800], ["M9", 138.160, 166.800], ["M9", 138.160, 170.800], ["M9", 138.160, 174.800], ["M9", 138.160, 178.800], ["M9", 144.160, 166.800], ["M9", 144.160, 170.800], ["M9", 144.160, 174.800], ["M9", 144.160, 178.800], ["M9", 132.160, 216.800], ["M9", 132.160, 220.800], ["M9", 132.160, 224.800], ["M9", 132.160, 228.800], ["M9", 138.160, 216.800], ["M9", 138.160, 220.800], ["M9", 138.160, 224.800], ["M9", 138.160, 228.800], ["M9", 144.160, 216.800], ["M9", 144.160, 220.800], ["M9", 144.160, 224.800], ["M9", 144.160, 228.800], ["M9", 132.160, 266.800], ["M9", 132.160, 270.800], ["M9", 132.160, 274.800], ["M9", 132.160, 278.800], ["M9", 138.160, 266.800], ["M9", 138.160, 270.800], ["M9", 138.160, 274.800], ["M9", 138.160, 278.800], ["M9", 144.160, 266.800], ["M9", 144.160, 270.800], ["M9", 144.160, 274.800], ["M9", 144.160, 278.800], ["M9", 132.160, 316.800], ["M9", 132.160, 320.800], ["M9", 132.160, 324.800], ["M9", 132.160, 328.800], ["M9", 138.160, 316.800], ["M9", 138.160, 320.800], ["M9", 138.160, 324.800], ["M9", 138.160, 328.800], ["M9", 144.160, 316.800], ["M9", 144.160, 320.800], ["M9", 144.160, 324.800], ["M9", 144.160, 328.800]]
sources.VSS = [["M9", 3.160, 41.800], ["M9", 3.160, 45.800], ["M9", 3.160, 49.800], ["M9", 3.160, 53.800], ["M9", 9.160, 41.800], ["M9", 9.160, 45.800], ["M9", 9.160, 49.800], ["M9", 9.160, 53.800], ["M9", 15.160, 41.800], ["M9", 15.160, 45.800], ["M9", 15.160, 49.800], ["M9", 15.160, 53.800], ["M9", 3.160, 291.800], ["M9", 3.160, 295.800], ["M9", 3.160, 299.800], ["M9", 3.160, 303.800], ["M9", 9.160, 291.800], ["M9", 9.160, 295.800], ["M9", 9.160, 299.800], ["M9", 9.160, 303.800], ["M9", 15.160, 291.800], ["M9", 15.160, 295.800], ["M9", 15.160, 299.800], ["M9", 15.160, 303.800], ["M9", 9.160, 91.800], ["M9", 9.160, 95.800], ["M9", 9.160, 99.800], ["M9", 9.160, 103.800], ["M9", 15.160, 91.800], ["M9", 15.160, 95.800], ["M9", 15.160, 99.800], ["M9", 15.160, 103.800], ["M9", 9.160, 141.800], ["M9", 9.160, 145.800], ["M9", 9.160, 149.800], ["M9", 9.160, 153.800], ["M9", 15.160, 141.800], ["M9", 15.160, 145.800], ["M9", 15.160, 149.800], ["M9", 15.160, 153.800], ["M9", 9.160, 191.800], ["M9", 9.160, 195.800], ["M9", 9.160, 199.800], ["M9", 9.160, 203.800], ["M9", 15.160, 191.800], ["M9", 15.160, 195.800], ["M9", 15.160, 199.800], ["M9", 15.160, 203.800], ["M9", 9.160, 241.800], ["M9", 9.160, 245.800], ["M9", 9.160, 249.800], ["M9", 9.160, 253.800], ["M9", 15.160, 241.800], ["M9", 15.160, 245.800], ["M9", 15.160, 249.800], ["M9", 15.160, 253.800], ["M9", 159.160, 91.800], ["M9", 159.160, 95.800], ["M9", 159.160, 99.800], ["M9", 159.160, 103.800], ["M9", 165.160, 91.800], ["M9", 165.160, 95.800], ["M9", 165.160, 99.800], ["M9", 165.160, 103.800], ["M9", 171.160, 91.800], ["M9", 171.160, 95.800], ["M9", 171.160, 99.800], ["M9", 171.160, 103.800], ["M9", 159.160, 141.800], ["M9", 159.160, 145.800], ["M9", 159.160, 149.800], ["M9", 159.160, 153.800], ["M9", 165.160, 141.800], ["M9", 165.160, 145.800], ["M9", 165.160, 149.800], ["M9", 165.160, 153.800], ["M9", 171.160, 141.800], ["M9", 171.160, 145.800], ["M9", 171.160, 149.800], ["M9", 171.160, 153.800], ["M9", 159.160, 191.800], ["M9", 159.160, 195.800], ["M9", 159.160, 199.800], ["M9", 159.160, 203.800], ["M9", 165.160, 191.800], ["M9", 165.160, 195.800], ["M9", 165.160, 199.800], ["M9", 165.160, 203.800], ["M9", 171.160, 191.800], ["M9", 171.160, 195.800], ["M9", 171.160, 199.800], ["M9", 171.160, 203.800], ["M9", 159.160, 241.800], ["M9", 159.160, 245.800], ["M9", 159.160, 249.800], ["M9", 159.160, 253.800], ["M9", 165.160, 241.800], ["M9", 165.160, 245.800], ["M9", 165.160, 249.800], ["M9", 165.160, 253.800], ["M9", 171.160, 241.800], ["M9", 171.160, 245.800], ["M9", 171.160, 249.800], ["M9", 171.160, 253.800], ["M9", 165.160, 41.800], ["M9", 165.160, 45.800], ["M9", 165.160, 49.800], ["M9", 165.160, 53.800], ["M9", 171.160, 41.800], ["M9", 171.160, 45.800], ["M9", 171.160, 49.800], ["M9", 171.160, 53.800], ["M9", 165.160, 291.800], ["M9", 165.160, 295.800], ["M9", 165.160, 299.800], ["M9", 165.160, 303.800], ["M9", 171.160, 291.800], ["M9", 171.160, 295.800], ["M9", 171.160, 299.800], ["M9", 171.160, 303.800], ["M9", 57.160, 41.800], ["M9", 57.160, 45.800], ["M9", 57.160, 49.800], ["M9", 57.160, 53.800], ["M9", 63.160, 41.800], ["M9", 63.160, 45.800], ["M9", 63.160, 49.800], ["M9", 63.160, 53.800], ["M9", 69.160, 41.800], ["M9", 69.160, 45.800], ["M9", 69.160, 49.800], ["M9", 69.160, 53.800], ["M9", 57.160, 91.800], ["M9", 57.160, 95.800], ["M9", 57.160, 99.800], ["M9", 57.160, 103.800], ["M9", 63.160, 91.800], ["M9", 63.160, 95.800], ["M9", 63.160, 99.800], ["M9", 63.160, 103.800], ["M9", 69.160, 91.800], ["M9", 69.160, 95.800], ["M9", 69.160, 99.800], ["M9", 69.160, 103.800], ["M9", 57.160, 141.800], ["M9", 57.160, 145.800], ["M9", 57.160, 149.800], ["M9", 57.160, 153.800], ["M9", 63.160, 141.800], ["M9", 63.160, 145.800], ["M9", 63.160, 149.800], ["M9", 63.160, 153.800], ["M9", 69.160, 141.800], ["M9", 69.160, 145.800], ["M9", 69.160, 149.800], ["M9", 69.160, 153.800], ["M9", 57.160, 191.800], ["M9", 57.160, 195.800], ["M9", 57.160, 199.800], ["M9", 57.160, 203.800], ["M9", 63.160, 191.800], ["M9", 63.160, 195.800], ["M9", 63.160, 199.800], ["M9", 63.160, 203.800], ["M9", 69.160, 191.800], ["M9", 69.160, 195.800], ["M9", 69.160, 199.800], ["M9", 69.160, 203.800], ["M9", 57.160, 241.800], ["M9", 57.160, 245.800], ["M9", 57.160, 249.800], ["M9", 57.160, 253.800], ["M9", 63.160, 241.800], ["M9", 63.160, 245.800], ["M9", 63.160, 249.800], ["M9", 63.160, 253.800], ["M9", 69.160, 241.800], ["M9", 69.160, 245.800], ["M9", 69.160, 249.800], ["M9", 69.160, 253.800], ["M9", 57.160, 291.800], ["M9", 57.160, 295.800], ["M9", 57.160, 299.800], ["M9", 57.160, 303.800], ["M9", 63.160, 291.800], ["M9", 63.160, 295.800], ["M9", 63.160, 299.800], ["M9", 63.160, 303.800], ["M9", 69.160, 291.800], ["M9", 69.160, 295.800], ["M9", 69.160, 299.800], ["M9", 69.160, 303.800], ["M9", 111.160, 41.800], ["M9", 111.160, 45.800], ["M9", 111.160, 49.800], ["M9", 111.160, 53.800], ["M9", 117.160, 41.800], ["M9", 117.160, 45.800], ["M9", 117.160, 49.800], ["M9", 117.160, 53.800], ["M9", 111.160, 91.800], ["M9", 111.160, 95.800], ["M9", 111.160, 99.800], ["M9", 111.160, 103.800], ["M9", 117.160, 91.800], ["M9", 117.160, 95.800], ["M9", 117.160, 99.800], ["M9", 117.160, 103.800], ["M9", 111.160, 141.800], ["M9", 111.160, 145.800], ["M9", 111.160, 149.800], ["M9", 111.160, 153.800], ["M9", 117.160, 141.800], ["M9", 117.160, 145.800], ["M9", 117.160, 149.800], ["M9", 117.160, 153.800], ["M9", 111.160, 191.800], ["M9", 111.160, 195.800], ["M9", 111.160, 199.800], ["M9", 111.160, 203.800], ["M9", 117.160, 191.800], ["M9", 117.160, 195.800], ["M9", 117.160, 199.800], ["M9", 117.160, 203.800], ["M9", 111.160, 241.800], ["M9", 111.160, 245.800], ["M9", 111.160, 249.800], ["M9", 111.160, 253.800], ["M9", 117.160, 241.800], ["M9", 117.160, 245.800], ["M9", 117.160, 249.800], ["M9", 117.160, 253.800], ["M9", 111.160, 291.800], ["M9", 111.160, 295.800], ["M9", 111.160, 299.800], ["M9", 111.160, 303.800], ["M9", 117.160, 291.800], ["M9", 117.160, 295.800], ["M9", 117.160, 299.800], ["M9", 117.160, 303.800]]
