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
# Written by scripts/bumps.py from the derivative top's final DEF, with the slice's final DEF and the SRAMs' LEF
# (--slice-def, --lef), so that pad columns stand over every SRAM group of the slices besides the 50 um grid.
# Over the SRAM groups (x 11.864, 47.584, 203.408, 239.128) a pad stands on every row of both rails along each group, 25 um apart.
sources.VDD = [["M9", 6.160, 10.000], ["M9", 6.160, 14.000], ["M9", 6.160, 18.000], ["M9", 6.160, 22.000], ["M9", 12.160, 10.000], ["M9", 12.160, 14.000], ["M9", 12.160, 18.000], ["M9", 12.160, 22.000], ["M9", 18.160, 10.000], ["M9", 18.160, 14.000], ["M9", 18.160, 18.000], ["M9", 18.160, 22.000], ["M9", 6.160, 60.000], ["M9", 6.160, 64.000], ["M9", 6.160, 68.000], ["M9", 6.160, 72.000], ["M9", 12.160, 60.000], ["M9", 12.160, 64.000], ["M9", 12.160, 68.000], ["M9", 12.160, 72.000], ["M9", 18.160, 60.000], ["M9", 18.160, 64.000], ["M9", 18.160, 68.000], ["M9", 18.160, 72.000], ["M9", 6.160, 110.000], ["M9", 6.160, 114.000], ["M9", 6.160, 118.000], ["M9", 6.160, 122.000], ["M9", 12.160, 110.000], ["M9", 12.160, 114.000], ["M9", 12.160, 118.000], ["M9", 12.160, 122.000], ["M9", 18.160, 110.000], ["M9", 18.160, 114.000], ["M9", 18.160, 118.000], ["M9", 18.160, 122.000], ["M9", 6.160, 160.000], ["M9", 6.160, 164.000], ["M9", 6.160, 168.000], ["M9", 6.160, 172.000], ["M9", 12.160, 160.000], ["M9", 12.160, 164.000], ["M9", 12.160, 168.000], ["M9", 12.160, 172.000], ["M9", 18.160, 160.000], ["M9", 18.160, 164.000], ["M9", 18.160, 168.000], ["M9", 18.160, 172.000], ["M9", 6.160, 210.000], ["M9", 6.160, 214.000], ["M9", 6.160, 218.000], ["M9", 6.160, 222.000], ["M9", 12.160, 210.000], ["M9", 12.160, 214.000], ["M9", 12.160, 218.000], ["M9", 12.160, 222.000], ["M9", 18.160, 210.000], ["M9", 18.160, 214.000], ["M9", 18.160, 218.000], ["M9", 18.160, 222.000], ["M9", 6.160, 260.000], ["M9", 6.160, 264.000], ["M9", 6.160, 268.000], ["M9", 6.160, 272.000], ["M9", 12.160, 260.000], ["M9", 12.160, 264.000], ["M9", 12.160, 268.000], ["M9", 12.160, 272.000], ["M9", 18.160, 260.000], ["M9", 18.160, 264.000], ["M9", 18.160, 268.000], ["M9", 18.160, 272.000], ["M9", 6.160, 310.000], ["M9", 6.160, 314.000], ["M9", 6.160, 318.000], ["M9", 6.160, 322.000], ["M9", 12.160, 310.000], ["M9", 12.160, 314.000], ["M9", 12.160, 318.000], ["M9", 12.160, 322.000], ["M9", 18.160, 310.000], ["M9", 18.160, 314.000], ["M9", 18.160, 318.000], ["M9", 18.160, 322.000], ["M9", 6.160, 360.000], ["M9", 6.160, 364.000], ["M9", 6.160, 368.000], ["M9", 6.160, 372.000], ["M9", 12.160, 360.000], ["M9", 12.160, 364.000], ["M9", 12.160, 368.000], ["M9", 12.160, 372.000], ["M9", 18.160, 360.000], ["M9", 18.160, 364.000], ["M9", 18.160, 368.000], ["M9", 18.160, 372.000], ["M9", 6.160, 410.000], ["M9", 6.160, 414.000], ["M9", 6.160, 418.000], ["M9", 6.160, 422.000], ["M9", 12.160, 410.000], ["M9", 12.160, 414.000], ["M9", 12.160, 418.000], ["M9", 12.160, 422.000], ["M9", 18.160, 410.000], ["M9", 18.160, 414.000], ["M9", 18.160, 418.000], ["M9", 18.160, 422.000], ["M9", 42.160, 10.000], ["M9", 42.160, 14.000], ["M9", 42.160, 18.000], ["M9", 42.160, 22.000], ["M9", 48.160, 10.000], ["M9", 48.160, 14.000], ["M9", 48.160, 18.000], ["M9", 48.160, 22.000], ["M9", 54.160, 10.000], ["M9", 54.160, 14.000], ["M9", 54.160, 18.000], ["M9", 54.160, 22.000], ["M9", 42.160, 160.000], ["M9", 42.160, 164.000], ["M9", 42.160, 168.000], ["M9", 42.160, 172.000], ["M9", 48.160, 160.000], ["M9", 48.160, 164.000], ["M9", 48.160, 168.000], ["M9", 48.160, 172.000], ["M9", 54.160, 160.000], ["M9", 54.160, 164.000], ["M9", 54.160, 168.000], ["M9", 54.160, 172.000], ["M9", 42.160, 210.000], ["M9", 42.160, 214.000], ["M9", 42.160, 218.000], ["M9", 42.160, 222.000], ["M9", 48.160, 210.000], ["M9", 48.160, 214.000], ["M9", 48.160, 218.000], ["M9", 48.160, 222.000], ["M9", 54.160, 210.000], ["M9", 54.160, 214.000], ["M9", 54.160, 218.000], ["M9", 54.160, 222.000], ["M9", 42.160, 260.000], ["M9", 42.160, 264.000], ["M9", 42.160, 268.000], ["M9", 42.160, 272.000], ["M9", 48.160, 260.000], ["M9", 48.160, 264.000], ["M9", 48.160, 268.000], ["M9", 48.160, 272.000], ["M9", 54.160, 260.000], ["M9", 54.160, 264.000], ["M9", 54.160, 268.000], ["M9", 54.160, 272.000], ["M9", 42.160, 410.000], ["M9", 42.160, 414.000], ["M9", 42.160, 418.000], ["M9", 42.160, 422.000], ["M9", 48.160, 410.000], ["M9", 48.160, 414.000], ["M9", 48.160, 418.000], ["M9", 48.160, 422.000], ["M9", 54.160, 410.000], ["M9", 54.160, 414.000], ["M9", 54.160, 418.000], ["M9", 54.160, 422.000], ["M9", 198.160, 10.000], ["M9", 198.160, 14.000], ["M9", 198.160, 18.000], ["M9", 198.160, 22.000], ["M9", 204.160, 10.000], ["M9", 204.160, 14.000], ["M9", 204.160, 18.000], ["M9", 204.160, 22.000], ["M9", 210.160, 10.000], ["M9", 210.160, 14.000], ["M9", 210.160, 18.000], ["M9", 210.160, 22.000], ["M9", 198.160, 160.000], ["M9", 198.160, 164.000], ["M9", 198.160, 168.000], ["M9", 198.160, 172.000], ["M9", 204.160, 160.000], ["M9", 204.160, 164.000], ["M9", 204.160, 168.000], ["M9", 204.160, 172.000], ["M9", 210.160, 160.000], ["M9", 210.160, 164.000], ["M9", 210.160, 168.000], ["M9", 210.160, 172.000], ["M9", 198.160, 210.000], ["M9", 198.160, 214.000], ["M9", 198.160, 218.000], ["M9", 198.160, 222.000], ["M9", 204.160, 210.000], ["M9", 204.160, 214.000], ["M9", 204.160, 218.000], ["M9", 204.160, 222.000], ["M9", 210.160, 210.000], ["M9", 210.160, 214.000], ["M9", 210.160, 218.000], ["M9", 210.160, 222.000], ["M9", 198.160, 260.000], ["M9", 198.160, 264.000], ["M9", 198.160, 268.000], ["M9", 198.160, 272.000], ["M9", 204.160, 260.000], ["M9", 204.160, 264.000], ["M9", 204.160, 268.000], ["M9", 204.160, 272.000], ["M9", 210.160, 260.000], ["M9", 210.160, 264.000], ["M9", 210.160, 268.000], ["M9", 210.160, 272.000], ["M9", 198.160, 410.000], ["M9", 198.160, 414.000], ["M9", 198.160, 418.000], ["M9", 198.160, 422.000], ["M9", 204.160, 410.000], ["M9", 204.160, 414.000], ["M9", 204.160, 418.000], ["M9", 204.160, 422.000], ["M9", 210.160, 410.000], ["M9", 210.160, 414.000], ["M9", 210.160, 418.000], ["M9", 210.160, 422.000], ["M9", 234.160, 10.000], ["M9", 234.160, 14.000], ["M9", 234.160, 18.000], ["M9", 234.160, 22.000], ["M9", 240.160, 10.000], ["M9", 240.160, 14.000], ["M9", 240.160, 18.000], ["M9", 240.160, 22.000], ["M9", 246.160, 10.000], ["M9", 246.160, 14.000], ["M9", 246.160, 18.000], ["M9", 246.160, 22.000], ["M9", 234.160, 60.000], ["M9", 234.160, 64.000], ["M9", 234.160, 68.000], ["M9", 234.160, 72.000], ["M9", 240.160, 60.000], ["M9", 240.160, 64.000], ["M9", 240.160, 68.000], ["M9", 240.160, 72.000], ["M9", 246.160, 60.000], ["M9", 246.160, 64.000], ["M9", 246.160, 68.000], ["M9", 246.160, 72.000], ["M9", 234.160, 110.000], ["M9", 234.160, 114.000], ["M9", 234.160, 118.000], ["M9", 234.160, 122.000], ["M9", 240.160, 110.000], ["M9", 240.160, 114.000], ["M9", 240.160, 118.000], ["M9", 240.160, 122.000], ["M9", 246.160, 110.000], ["M9", 246.160, 114.000], ["M9", 246.160, 118.000], ["M9", 246.160, 122.000], ["M9", 234.160, 160.000], ["M9", 234.160, 164.000], ["M9", 234.160, 168.000], ["M9", 234.160, 172.000], ["M9", 240.160, 160.000], ["M9", 240.160, 164.000], ["M9", 240.160, 168.000], ["M9", 240.160, 172.000], ["M9", 246.160, 160.000], ["M9", 246.160, 164.000], ["M9", 246.160, 168.000], ["M9", 246.160, 172.000], ["M9", 234.160, 210.000], ["M9", 234.160, 214.000], ["M9", 234.160, 218.000], ["M9", 234.160, 222.000], ["M9", 240.160, 210.000], ["M9", 240.160, 214.000], ["M9", 240.160, 218.000], ["M9", 240.160, 222.000], ["M9", 246.160, 210.000], ["M9", 246.160, 214.000], ["M9", 246.160, 218.000], ["M9", 246.160, 222.000], ["M9", 234.160, 260.000], ["M9", 234.160, 264.000], ["M9", 234.160, 268.000], ["M9", 234.160, 272.000], ["M9", 240.160, 260.000], ["M9", 240.160, 264.000], ["M9", 240.160, 268.000], ["M9", 240.160, 272.000], ["M9", 246.160, 260.000], ["M9", 246.160, 264.000], ["M9", 246.160, 268.000], ["M9", 246.160, 272.000], ["M9", 234.160, 310.000], ["M9", 234.160, 314.000], ["M9", 234.160, 318.000], ["M9", 234.160, 322.000], ["M9", 240.160, 310.000], ["M9", 240.160, 314.000], ["M9", 240.160, 318.000], ["M9", 240.160, 322.000], ["M9", 246.160, 310.000], ["M9", 246.160, 314.000], ["M9", 246.160, 318.000], ["M9", 246.160, 322.000], ["M9", 234.160, 360.000], ["M9", 234.160, 364.000], ["M9", 234.160, 368.000], ["M9", 234.160, 372.000], ["M9", 240.160, 360.000], ["M9", 240.160, 364.000], ["M9", 240.160, 368.000], ["M9", 240.160, 372.000], ["M9", 246.160, 360.000], ["M9", 246.160, 364.000], ["M9", 246.160, 368.000], ["M9", 246.160, 372.000], ["M9", 234.160, 410.000], ["M9", 234.160, 414.000], ["M9", 234.160, 418.000], ["M9", 234.160, 422.000], ["M9", 240.160, 410.000], ["M9", 240.160, 414.000], ["M9", 240.160, 418.000], ["M9", 240.160, 422.000], ["M9", 246.160, 410.000], ["M9", 246.160, 414.000], ["M9", 246.160, 418.000], ["M9", 246.160, 422.000], ["M9", 72.160, 10.000], ["M9", 72.160, 14.000], ["M9", 72.160, 18.000], ["M9", 72.160, 22.000], ["M9", 78.160, 10.000], ["M9", 78.160, 14.000], ["M9", 78.160, 18.000], ["M9", 78.160, 22.000], ["M9", 72.160, 60.000], ["M9", 72.160, 64.000], ["M9", 72.160, 68.000], ["M9", 72.160, 72.000], ["M9", 78.160, 60.000], ["M9", 78.160, 64.000], ["M9", 78.160, 68.000], ["M9", 78.160, 72.000], ["M9", 72.160, 110.000], ["M9", 72.160, 114.000], ["M9", 72.160, 118.000], ["M9", 72.160, 122.000], ["M9", 78.160, 110.000], ["M9", 78.160, 114.000], ["M9", 78.160, 118.000], ["M9", 78.160, 122.000], ["M9", 72.160, 160.000], ["M9", 72.160, 164.000], ["M9", 72.160, 168.000], ["M9", 72.160, 172.000], ["M9", 78.160, 160.000], ["M9", 78.160, 164.000], ["M9", 78.160, 168.000], ["M9", 78.160, 172.000], ["M9", 72.160, 210.000], ["M9", 72.160, 214.000], ["M9", 72.160, 218.000], ["M9", 72.160, 222.000], ["M9", 78.160, 210.000], ["M9", 78.160, 214.000], ["M9", 78.160, 218.000], ["M9", 78.160, 222.000], ["M9", 72.160, 260.000], ["M9", 72.160, 264.000], ["M9", 72.160, 268.000], ["M9", 72.160, 272.000], ["M9", 78.160, 260.000], ["M9", 78.160, 264.000], ["M9", 78.160, 268.000], ["M9", 78.160, 272.000], ["M9", 72.160, 310.000], ["M9", 72.160, 314.000], ["M9", 72.160, 318.000], ["M9", 72.160, 322.000], ["M9", 78.160, 310.000], ["M9", 78.160, 314.000], ["M9", 78.160, 318.000], ["M9", 78.160, 322.000], ["M9", 72.160, 360.000], ["M9", 72.160, 364.000], ["M9", 72.160, 368.000], ["M9", 72.160, 372.000], ["M9", 78.160, 360.000], ["M9", 78.160, 364.000], ["M9", 78.160, 368.000], ["M9", 78.160, 372.000], ["M9", 72.160, 410.000], ["M9", 72.160, 414.000], ["M9", 72.160, 418.000], ["M9", 72.160, 422.000], ["M9", 78.160, 410.000], ["M9", 78.160, 414.000], ["M9", 78.160, 418.000], ["M9", 78.160, 422.000], ["M9", 120.160, 10.000], ["M9", 120.160, 14.000], ["M9", 120.160, 18.000], ["M9", 120.160, 22.000], ["M9", 126.160, 10.000], ["M9", 126.160, 14.000], ["M9", 126.160, 18.000], ["M9", 126.160, 22.000], ["M9", 132.160, 10.000], ["M9", 132.160, 14.000], ["M9", 132.160, 18.000], ["M9", 132.160, 22.000], ["M9", 120.160, 60.000], ["M9", 120.160, 64.000], ["M9", 120.160, 68.000], ["M9", 120.160, 72.000], ["M9", 126.160, 60.000], ["M9", 126.160, 64.000], ["M9", 126.160, 68.000], ["M9", 126.160, 72.000], ["M9", 132.160, 60.000], ["M9", 132.160, 64.000], ["M9", 132.160, 68.000], ["M9", 132.160, 72.000], ["M9", 120.160, 110.000], ["M9", 120.160, 114.000], ["M9", 120.160, 118.000], ["M9", 120.160, 122.000], ["M9", 126.160, 110.000], ["M9", 126.160, 114.000], ["M9", 126.160, 118.000], ["M9", 126.160, 122.000], ["M9", 132.160, 110.000], ["M9", 132.160, 114.000], ["M9", 132.160, 118.000], ["M9", 132.160, 122.000], ["M9", 120.160, 160.000], ["M9", 120.160, 164.000], ["M9", 120.160, 168.000], ["M9", 120.160, 172.000], ["M9", 126.160, 160.000], ["M9", 126.160, 164.000], ["M9", 126.160, 168.000], ["M9", 126.160, 172.000], ["M9", 132.160, 160.000], ["M9", 132.160, 164.000], ["M9", 132.160, 168.000], ["M9", 132.160, 172.000], ["M9", 120.160, 210.000], ["M9", 120.160, 214.000], ["M9", 120.160, 218.000], ["M9", 120.160, 222.000], ["M9", 126.160, 210.000], ["M9", 126.160, 214.000], ["M9", 126.160, 218.000], ["M9", 126.160, 222.000], ["M9", 132.160, 210.000], ["M9", 132.160, 214.000], ["M9", 132.160, 218.000], ["M9", 132.160, 222.000], ["M9", 120.160, 260.000], ["M9", 120.160, 264.000], ["M9", 120.160, 268.000], ["M9", 120.160, 272.000], ["M9", 126.160, 260.000], ["M9", 126.160, 264.000], ["M9", 126.160, 268.000], ["M9", 126.160, 272.000], ["M9", 132.160, 260.000], ["M9", 132.160, 264.000], ["M9", 132.160, 268.000], ["M9", 132.160, 272.000], ["M9", 120.160, 310.000], ["M9", 120.160, 314.000], ["M9", 120.160, 318.000], ["M9", 120.160, 322.000], ["M9", 126.160, 310.000], ["M9", 126.160, 314.000], ["M9", 126.160, 318.000], ["M9", 126.160, 322.000], ["M9", 132.160, 310.000], ["M9", 132.160, 314.000], ["M9", 132.160, 318.000], ["M9", 132.160, 322.000], ["M9", 120.160, 360.000], ["M9", 120.160, 364.000], ["M9", 120.160, 368.000], ["M9", 120.160, 372.000], ["M9", 126.160, 360.000], ["M9", 126.160, 364.000], ["M9", 126.160, 368.000], ["M9", 126.160, 372.000], ["M9", 132.160, 360.000], ["M9", 132.160, 364.000], ["M9", 132.160, 368.000], ["M9", 132.160, 372.000], ["M9", 120.160, 410.000], ["M9", 120.160, 414.000], ["M9", 120.160, 418.000], ["M9", 120.160, 422.000], ["M9", 126.160, 410.000], ["M9", 126.160, 414.000], ["M9", 126.160, 418.000], ["M9", 126.160, 422.000], ["M9", 132.160, 410.000], ["M9", 132.160, 414.000], ["M9", 132.160, 418.000], ["M9", 132.160, 422.000], ["M9", 168.160, 10.000], ["M9", 168.160, 14.000], ["M9", 168.160, 18.000], ["M9", 168.160, 22.000], ["M9", 174.160, 10.000], ["M9", 174.160, 14.000], ["M9", 174.160, 18.000], ["M9", 174.160, 22.000], ["M9", 180.160, 10.000], ["M9", 180.160, 14.000], ["M9", 180.160, 18.000], ["M9", 180.160, 22.000], ["M9", 168.160, 60.000], ["M9", 168.160, 64.000], ["M9", 168.160, 68.000], ["M9", 168.160, 72.000], ["M9", 174.160, 60.000], ["M9", 174.160, 64.000], ["M9", 174.160, 68.000], ["M9", 174.160, 72.000], ["M9", 180.160, 60.000], ["M9", 180.160, 64.000], ["M9", 180.160, 68.000], ["M9", 180.160, 72.000], ["M9", 168.160, 110.000], ["M9", 168.160, 114.000], ["M9", 168.160, 118.000], ["M9", 168.160, 122.000], ["M9", 174.160, 110.000], ["M9", 174.160, 114.000], ["M9", 174.160, 118.000], ["M9", 174.160, 122.000], ["M9", 180.160, 110.000], ["M9", 180.160, 114.000], ["M9", 180.160, 118.000], ["M9", 180.160, 122.000], ["M9", 168.160, 160.000], ["M9", 168.160, 164.000], ["M9", 168.160, 168.000], ["M9", 168.160, 172.000], ["M9", 174.160, 160.000], ["M9", 174.160, 164.000], ["M9", 174.160, 168.000], ["M9", 174.160, 172.000], ["M9", 180.160, 160.000], ["M9", 180.160, 164.000], ["M9", 180.160, 168.000], ["M9", 180.160, 172.000], ["M9", 168.160, 210.000], ["M9", 168.160, 214.000], ["M9", 168.160, 218.000], ["M9", 168.160, 222.000], ["M9", 174.160, 210.000], ["M9", 174.160, 214.000], ["M9", 174.160, 218.000], ["M9", 174.160, 222.000], ["M9", 180.160, 210.000], ["M9", 180.160, 214.000], ["M9", 180.160, 218.000], ["M9", 180.160, 222.000], ["M9", 168.160, 260.000], ["M9", 168.160, 264.000], ["M9", 168.160, 268.000], ["M9", 168.160, 272.000], ["M9", 174.160, 260.000], ["M9", 174.160, 264.000], ["M9", 174.160, 268.000], ["M9", 174.160, 272.000], ["M9", 180.160, 260.000], ["M9", 180.160, 264.000], ["M9", 180.160, 268.000], ["M9", 180.160, 272.000], ["M9", 168.160, 310.000], ["M9", 168.160, 314.000], ["M9", 168.160, 318.000], ["M9", 168.160, 322.000], ["M9", 174.160, 310.000], ["M9", 174.160, 314.000], ["M9", 174.160, 318.000], ["M9", 174.160, 322.000], ["M9", 180.160, 310.000], ["M9", 180.160, 314.000], ["M9", 180.160, 318.000], ["M9", 180.160, 322.000], ["M9", 168.160, 360.000], ["M9", 168.160, 364.000], ["M9", 168.160, 368.000], ["M9", 168.160, 372.000], ["M9", 174.160, 360.000], ["M9", 174.160, 364.000], ["M9", 174.160, 368.000], ["M9", 174.160, 372.000], ["M9", 180.160, 360.000], ["M9", 180.160, 364.000], ["M9", 180.160, 368.000], ["M9", 180.160, 372.000], ["M9", 168.160, 410.000], ["M9", 168.160, 414.000], ["M9", 168.160, 418.000], ["M9", 168.160, 422.000], ["M9", 174.160, 410.000], ["M9", 174.160, 414.000], ["M9", 174.160, 418.000], ["M9", 174.160, 422.000], ["M9", 180.160, 410.000], ["M9", 180.160, 414.000], ["M9", 180.160, 418.000], ["M9", 180.160, 422.000]]
sources.VSS = [["M9", 9.160, 35.000], ["M9", 9.160, 39.000], ["M9", 9.160, 43.000], ["M9", 9.160, 47.000], ["M9", 15.160, 35.000], ["M9", 15.160, 39.000], ["M9", 15.160, 43.000], ["M9", 15.160, 47.000], ["M9", 9.160, 85.000], ["M9", 9.160, 89.000], ["M9", 9.160, 93.000], ["M9", 9.160, 97.000], ["M9", 15.160, 85.000], ["M9", 15.160, 89.000], ["M9", 15.160, 93.000], ["M9", 15.160, 97.000], ["M9", 9.160, 135.000], ["M9", 9.160, 139.000], ["M9", 9.160, 143.000], ["M9", 9.160, 147.000], ["M9", 15.160, 135.000], ["M9", 15.160, 139.000], ["M9", 15.160, 143.000], ["M9", 15.160, 147.000], ["M9", 9.160, 185.000], ["M9", 9.160, 189.000], ["M9", 9.160, 193.000], ["M9", 9.160, 197.000], ["M9", 15.160, 185.000], ["M9", 15.160, 189.000], ["M9", 15.160, 193.000], ["M9", 15.160, 197.000], ["M9", 9.160, 235.000], ["M9", 9.160, 239.000], ["M9", 9.160, 243.000], ["M9", 9.160, 247.000], ["M9", 15.160, 235.000], ["M9", 15.160, 239.000], ["M9", 15.160, 243.000], ["M9", 15.160, 247.000], ["M9", 9.160, 285.000], ["M9", 9.160, 289.000], ["M9", 9.160, 293.000], ["M9", 9.160, 297.000], ["M9", 15.160, 285.000], ["M9", 15.160, 289.000], ["M9", 15.160, 293.000], ["M9", 15.160, 297.000], ["M9", 9.160, 335.000], ["M9", 9.160, 339.000], ["M9", 9.160, 343.000], ["M9", 9.160, 347.000], ["M9", 15.160, 335.000], ["M9", 15.160, 339.000], ["M9", 15.160, 343.000], ["M9", 15.160, 347.000], ["M9", 9.160, 385.000], ["M9", 9.160, 389.000], ["M9", 9.160, 393.000], ["M9", 9.160, 397.000], ["M9", 15.160, 385.000], ["M9", 15.160, 389.000], ["M9", 15.160, 393.000], ["M9", 15.160, 397.000], ["M9", 45.160, 35.000], ["M9", 45.160, 39.000], ["M9", 45.160, 43.000], ["M9", 45.160, 47.000], ["M9", 51.160, 35.000], ["M9", 51.160, 39.000], ["M9", 51.160, 43.000], ["M9", 51.160, 47.000], ["M9", 45.160, 185.000], ["M9", 45.160, 189.000], ["M9", 45.160, 193.000], ["M9", 45.160, 197.000], ["M9", 51.160, 185.000], ["M9", 51.160, 189.000], ["M9", 51.160, 193.000], ["M9", 51.160, 197.000], ["M9", 45.160, 235.000], ["M9", 45.160, 239.000], ["M9", 45.160, 243.000], ["M9", 45.160, 247.000], ["M9", 51.160, 235.000], ["M9", 51.160, 239.000], ["M9", 51.160, 243.000], ["M9", 51.160, 247.000], ["M9", 45.160, 385.000], ["M9", 45.160, 389.000], ["M9", 45.160, 393.000], ["M9", 45.160, 397.000], ["M9", 51.160, 385.000], ["M9", 51.160, 389.000], ["M9", 51.160, 393.000], ["M9", 51.160, 397.000], ["M9", 201.160, 35.000], ["M9", 201.160, 39.000], ["M9", 201.160, 43.000], ["M9", 201.160, 47.000], ["M9", 207.160, 35.000], ["M9", 207.160, 39.000], ["M9", 207.160, 43.000], ["M9", 207.160, 47.000], ["M9", 201.160, 185.000], ["M9", 201.160, 189.000], ["M9", 201.160, 193.000], ["M9", 201.160, 197.000], ["M9", 207.160, 185.000], ["M9", 207.160, 189.000], ["M9", 207.160, 193.000], ["M9", 207.160, 197.000], ["M9", 201.160, 235.000], ["M9", 201.160, 239.000], ["M9", 201.160, 243.000], ["M9", 201.160, 247.000], ["M9", 207.160, 235.000], ["M9", 207.160, 239.000], ["M9", 207.160, 243.000], ["M9", 207.160, 247.000], ["M9", 201.160, 385.000], ["M9", 201.160, 389.000], ["M9", 201.160, 393.000], ["M9", 201.160, 397.000], ["M9", 207.160, 385.000], ["M9", 207.160, 389.000], ["M9", 207.160, 393.000], ["M9", 207.160, 397.000], ["M9", 231.160, 35.000], ["M9", 231.160, 39.000], ["M9", 231.160, 43.000], ["M9", 231.160, 47.000], ["M9", 237.160, 35.000], ["M9", 237.160, 39.000], ["M9", 237.160, 43.000], ["M9", 237.160, 47.000], ["M9", 243.160, 35.000], ["M9", 243.160, 39.000], ["M9", 243.160, 43.000], ["M9", 243.160, 47.000], ["M9", 231.160, 85.000], ["M9", 231.160, 89.000], ["M9", 231.160, 93.000], ["M9", 231.160, 97.000], ["M9", 237.160, 85.000], ["M9", 237.160, 89.000], ["M9", 237.160, 93.000], ["M9", 237.160, 97.000], ["M9", 243.160, 85.000], ["M9", 243.160, 89.000], ["M9", 243.160, 93.000], ["M9", 243.160, 97.000], ["M9", 231.160, 135.000], ["M9", 231.160, 139.000], ["M9", 231.160, 143.000], ["M9", 231.160, 147.000], ["M9", 237.160, 135.000], ["M9", 237.160, 139.000], ["M9", 237.160, 143.000], ["M9", 237.160, 147.000], ["M9", 243.160, 135.000], ["M9", 243.160, 139.000], ["M9", 243.160, 143.000], ["M9", 243.160, 147.000], ["M9", 231.160, 185.000], ["M9", 231.160, 189.000], ["M9", 231.160, 193.000], ["M9", 231.160, 197.000], ["M9", 237.160, 185.000], ["M9", 237.160, 189.000], ["M9", 237.160, 193.000], ["M9", 237.160, 197.000], ["M9", 243.160, 185.000], ["M9", 243.160, 189.000], ["M9", 243.160, 193.000], ["M9", 243.160, 197.000], ["M9", 231.160, 235.000], ["M9", 231.160, 239.000], ["M9", 231.160, 243.000], ["M9", 231.160, 247.000], ["M9", 237.160, 235.000], ["M9", 237.160, 239.000], ["M9", 237.160, 243.000], ["M9", 237.160, 247.000], ["M9", 243.160, 235.000], ["M9", 243.160, 239.000], ["M9", 243.160, 243.000], ["M9", 243.160, 247.000], ["M9", 231.160, 285.000], ["M9", 231.160, 289.000], ["M9", 231.160, 293.000], ["M9", 231.160, 297.000], ["M9", 237.160, 285.000], ["M9", 237.160, 289.000], ["M9", 237.160, 293.000], ["M9", 237.160, 297.000], ["M9", 243.160, 285.000], ["M9", 243.160, 289.000], ["M9", 243.160, 293.000], ["M9", 243.160, 297.000], ["M9", 231.160, 335.000], ["M9", 231.160, 339.000], ["M9", 231.160, 343.000], ["M9", 231.160, 347.000], ["M9", 237.160, 335.000], ["M9", 237.160, 339.000], ["M9", 237.160, 343.000], ["M9", 237.160, 347.000], ["M9", 243.160, 335.000], ["M9", 243.160, 339.000], ["M9", 243.160, 343.000], ["M9", 243.160, 347.000], ["M9", 231.160, 385.000], ["M9", 231.160, 389.000], ["M9", 231.160, 393.000], ["M9", 231.160, 397.000], ["M9", 237.160, 385.000], ["M9", 237.160, 389.000], ["M9", 237.160, 393.000], ["M9", 237.160, 397.000], ["M9", 243.160, 385.000], ["M9", 243.160, 389.000], ["M9", 243.160, 393.000], ["M9", 243.160, 397.000], ["M9", 45.160, 85.000], ["M9", 45.160, 89.000], ["M9", 45.160, 93.000], ["M9", 45.160, 97.000], ["M9", 51.160, 85.000], ["M9", 51.160, 89.000], ["M9", 51.160, 93.000], ["M9", 51.160, 97.000], ["M9", 57.160, 85.000], ["M9", 57.160, 89.000], ["M9", 57.160, 93.000], ["M9", 57.160, 97.000], ["M9", 45.160, 135.000], ["M9", 45.160, 139.000], ["M9", 45.160, 143.000], ["M9", 45.160, 147.000], ["M9", 51.160, 135.000], ["M9", 51.160, 139.000], ["M9", 51.160, 143.000], ["M9", 51.160, 147.000], ["M9", 57.160, 135.000], ["M9", 57.160, 139.000], ["M9", 57.160, 143.000], ["M9", 57.160, 147.000], ["M9", 45.160, 285.000], ["M9", 45.160, 289.000], ["M9", 45.160, 293.000], ["M9", 45.160, 297.000], ["M9", 51.160, 285.000], ["M9", 51.160, 289.000], ["M9", 51.160, 293.000], ["M9", 51.160, 297.000], ["M9", 57.160, 285.000], ["M9", 57.160, 289.000], ["M9", 57.160, 293.000], ["M9", 57.160, 297.000], ["M9", 45.160, 335.000], ["M9", 45.160, 339.000], ["M9", 45.160, 343.000], ["M9", 45.160, 347.000], ["M9", 51.160, 335.000], ["M9", 51.160, 339.000], ["M9", 51.160, 343.000], ["M9", 51.160, 347.000], ["M9", 57.160, 335.000], ["M9", 57.160, 339.000], ["M9", 57.160, 343.000], ["M9", 57.160, 347.000], ["M9", 93.160, 35.000], ["M9", 93.160, 39.000], ["M9", 93.160, 43.000], ["M9", 93.160, 47.000], ["M9", 99.160, 35.000], ["M9", 99.160, 39.000], ["M9", 99.160, 43.000], ["M9", 99.160, 47.000], ["M9", 105.160, 35.000], ["M9", 105.160, 39.000], ["M9", 105.160, 43.000], ["M9", 105.160, 47.000], ["M9", 93.160, 85.000], ["M9", 93.160, 89.000], ["M9", 93.160, 93.000], ["M9", 93.160, 97.000], ["M9", 99.160, 85.000], ["M9", 99.160, 89.000], ["M9", 99.160, 93.000], ["M9", 99.160, 97.000], ["M9", 105.160, 85.000], ["M9", 105.160, 89.000], ["M9", 105.160, 93.000], ["M9", 105.160, 97.000], ["M9", 93.160, 135.000], ["M9", 93.160, 139.000], ["M9", 93.160, 143.000], ["M9", 93.160, 147.000], ["M9", 99.160, 135.000], ["M9", 99.160, 139.000], ["M9", 99.160, 143.000], ["M9", 99.160, 147.000], ["M9", 105.160, 135.000], ["M9", 105.160, 139.000], ["M9", 105.160, 143.000], ["M9", 105.160, 147.000], ["M9", 93.160, 185.000], ["M9", 93.160, 189.000], ["M9", 93.160, 193.000], ["M9", 93.160, 197.000], ["M9", 99.160, 185.000], ["M9", 99.160, 189.000], ["M9", 99.160, 193.000], ["M9", 99.160, 197.000], ["M9", 105.160, 185.000], ["M9", 105.160, 189.000], ["M9", 105.160, 193.000], ["M9", 105.160, 197.000], ["M9", 93.160, 235.000], ["M9", 93.160, 239.000], ["M9", 93.160, 243.000], ["M9", 93.160, 247.000], ["M9", 99.160, 235.000], ["M9", 99.160, 239.000], ["M9", 99.160, 243.000], ["M9", 99.160, 247.000], ["M9", 105.160, 235.000], ["M9", 105.160, 239.000], ["M9", 105.160, 243.000], ["M9", 105.160, 247.000], ["M9", 93.160, 285.000], ["M9", 93.160, 289.000], ["M9", 93.160, 293.000], ["M9", 93.160, 297.000], ["M9", 99.160, 285.000], ["M9", 99.160, 289.000], ["M9", 99.160, 293.000], ["M9", 99.160, 297.000], ["M9", 105.160, 285.000], ["M9", 105.160, 289.000], ["M9", 105.160, 293.000], ["M9", 105.160, 297.000], ["M9", 93.160, 335.000], ["M9", 93.160, 339.000], ["M9", 93.160, 343.000], ["M9", 93.160, 347.000], ["M9", 99.160, 335.000], ["M9", 99.160, 339.000], ["M9", 99.160, 343.000], ["M9", 99.160, 347.000], ["M9", 105.160, 335.000], ["M9", 105.160, 339.000], ["M9", 105.160, 343.000], ["M9", 105.160, 347.000], ["M9", 93.160, 385.000], ["M9", 93.160, 389.000], ["M9", 93.160, 393.000], ["M9", 93.160, 397.000], ["M9", 99.160, 385.000], ["M9", 99.160, 389.000], ["M9", 99.160, 393.000], ["M9", 99.160, 397.000], ["M9", 105.160, 385.000], ["M9", 105.160, 389.000], ["M9", 105.160, 393.000], ["M9", 105.160, 397.000], ["M9", 147.160, 35.000], ["M9", 147.160, 39.000], ["M9", 147.160, 43.000], ["M9", 147.160, 47.000], ["M9", 153.160, 35.000], ["M9", 153.160, 39.000], ["M9", 153.160, 43.000], ["M9", 153.160, 47.000], ["M9", 147.160, 85.000], ["M9", 147.160, 89.000], ["M9", 147.160, 93.000], ["M9", 147.160, 97.000], ["M9", 153.160, 85.000], ["M9", 153.160, 89.000], ["M9", 153.160, 93.000], ["M9", 153.160, 97.000], ["M9", 147.160, 135.000], ["M9", 147.160, 139.000], ["M9", 147.160, 143.000], ["M9", 147.160, 147.000], ["M9", 153.160, 135.000], ["M9", 153.160, 139.000], ["M9", 153.160, 143.000], ["M9", 153.160, 147.000], ["M9", 147.160, 185.000], ["M9", 147.160, 189.000], ["M9", 147.160, 193.000], ["M9", 147.160, 197.000], ["M9", 153.160, 185.000], ["M9", 153.160, 189.000], ["M9", 153.160, 193.000], ["M9", 153.160, 197.000], ["M9", 147.160, 235.000], ["M9", 147.160, 239.000], ["M9", 147.160, 243.000], ["M9", 147.160, 247.000], ["M9", 153.160, 235.000], ["M9", 153.160, 239.000], ["M9", 153.160, 243.000], ["M9", 153.160, 247.000], ["M9", 147.160, 285.000], ["M9", 147.160, 289.000], ["M9", 147.160, 293.000], ["M9", 147.160, 297.000], ["M9", 153.160, 285.000], ["M9", 153.160, 289.000], ["M9", 153.160, 293.000], ["M9", 153.160, 297.000], ["M9", 147.160, 335.000], ["M9", 147.160, 339.000], ["M9", 147.160, 343.000], ["M9", 147.160, 347.000], ["M9", 153.160, 335.000], ["M9", 153.160, 339.000], ["M9", 153.160, 343.000], ["M9", 153.160, 347.000], ["M9", 147.160, 385.000], ["M9", 147.160, 389.000], ["M9", 147.160, 393.000], ["M9", 147.160, 397.000], ["M9", 153.160, 385.000], ["M9", 153.160, 389.000], ["M9", 153.160, 393.000], ["M9", 153.160, 397.000], ["M9", 195.160, 85.000], ["M9", 195.160, 89.000], ["M9", 195.160, 93.000], ["M9", 195.160, 97.000], ["M9", 201.160, 85.000], ["M9", 201.160, 89.000], ["M9", 201.160, 93.000], ["M9", 201.160, 97.000], ["M9", 207.160, 85.000], ["M9", 207.160, 89.000], ["M9", 207.160, 93.000], ["M9", 207.160, 97.000], ["M9", 195.160, 135.000], ["M9", 195.160, 139.000], ["M9", 195.160, 143.000], ["M9", 195.160, 147.000], ["M9", 201.160, 135.000], ["M9", 201.160, 139.000], ["M9", 201.160, 143.000], ["M9", 201.160, 147.000], ["M9", 207.160, 135.000], ["M9", 207.160, 139.000], ["M9", 207.160, 143.000], ["M9", 207.160, 147.000], ["M9", 195.160, 285.000], ["M9", 195.160, 289.000], ["M9", 195.160, 293.000], ["M9", 195.160, 297.000], ["M9", 201.160, 285.000], ["M9", 201.160, 289.000], ["M9", 201.160, 293.000], ["M9", 201.160, 297.000], ["M9", 207.160, 285.000], ["M9", 207.160, 289.000], ["M9", 207.160, 293.000], ["M9", 207.160, 297.000], ["M9", 195.160, 335.000], ["M9", 195.160, 339.000], ["M9", 195.160, 343.000], ["M9", 195.160, 347.000], ["M9", 201.160, 335.000], ["M9", 201.160, 339.000], ["M9", 201.160, 343.000], ["M9", 201.160, 347.000], ["M9", 207.160, 335.000], ["M9", 207.160, 339.000], ["M9", 207.160, 343.000], ["M9", 207.160, 347.000]]
