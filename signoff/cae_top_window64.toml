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
# Written by scripts/bumps.py from the top's DEF: one 16 um pad every 50 um per rail, fed at four
# points on each M9 strap of its rail under it.
sources.VDD = [["M9", 36.160, 10.000], ["M9", 36.160, 14.000], ["M9", 36.160, 18.000], ["M9", 36.160, 22.000], ["M9", 42.160, 10.000], ["M9", 42.160, 14.000], ["M9", 42.160, 18.000], ["M9", 42.160, 22.000], ["M9", 36.160, 60.000], ["M9", 36.160, 64.000], ["M9", 36.160, 68.000], ["M9", 36.160, 72.000], ["M9", 42.160, 60.000], ["M9", 42.160, 64.000], ["M9", 42.160, 68.000], ["M9", 42.160, 72.000], ["M9", 36.160, 110.000], ["M9", 36.160, 114.000], ["M9", 36.160, 118.000], ["M9", 36.160, 122.000], ["M9", 42.160, 110.000], ["M9", 42.160, 114.000], ["M9", 42.160, 118.000], ["M9", 42.160, 122.000], ["M9", 36.160, 160.000], ["M9", 36.160, 164.000], ["M9", 36.160, 168.000], ["M9", 36.160, 172.000], ["M9", 42.160, 160.000], ["M9", 42.160, 164.000], ["M9", 42.160, 168.000], ["M9", 42.160, 172.000], ["M9", 36.160, 210.000], ["M9", 36.160, 214.000], ["M9", 36.160, 218.000], ["M9", 36.160, 222.000], ["M9", 42.160, 210.000], ["M9", 42.160, 214.000], ["M9", 42.160, 218.000], ["M9", 42.160, 222.000], ["M9", 36.160, 260.000], ["M9", 36.160, 264.000], ["M9", 36.160, 268.000], ["M9", 36.160, 272.000], ["M9", 42.160, 260.000], ["M9", 42.160, 264.000], ["M9", 42.160, 268.000], ["M9", 42.160, 272.000], ["M9", 36.160, 310.000], ["M9", 36.160, 314.000], ["M9", 36.160, 318.000], ["M9", 36.160, 322.000], ["M9", 42.160, 310.000], ["M9", 42.160, 314.000], ["M9", 42.160, 318.000], ["M9", 42.160, 322.000], ["M9", 36.160, 360.000], ["M9", 36.160, 364.000], ["M9", 36.160, 368.000], ["M9", 36.160, 372.000], ["M9", 42.160, 360.000], ["M9", 42.160, 364.000], ["M9", 42.160, 368.000], ["M9", 42.160, 372.000], ["M9", 36.160, 410.000], ["M9", 36.160, 414.000], ["M9", 36.160, 418.000], ["M9", 36.160, 422.000], ["M9", 42.160, 410.000], ["M9", 42.160, 414.000], ["M9", 42.160, 418.000], ["M9", 42.160, 422.000], ["M9", 84.160, 10.000], ["M9", 84.160, 14.000], ["M9", 84.160, 18.000], ["M9", 84.160, 22.000], ["M9", 90.160, 10.000], ["M9", 90.160, 14.000], ["M9", 90.160, 18.000], ["M9", 90.160, 22.000], ["M9", 96.160, 10.000], ["M9", 96.160, 14.000], ["M9", 96.160, 18.000], ["M9", 96.160, 22.000], ["M9", 84.160, 60.000], ["M9", 84.160, 64.000], ["M9", 84.160, 68.000], ["M9", 84.160, 72.000], ["M9", 90.160, 60.000], ["M9", 90.160, 64.000], ["M9", 90.160, 68.000], ["M9", 90.160, 72.000], ["M9", 96.160, 60.000], ["M9", 96.160, 64.000], ["M9", 96.160, 68.000], ["M9", 96.160, 72.000], ["M9", 84.160, 110.000], ["M9", 84.160, 114.000], ["M9", 84.160, 118.000], ["M9", 84.160, 122.000], ["M9", 90.160, 110.000], ["M9", 90.160, 114.000], ["M9", 90.160, 118.000], ["M9", 90.160, 122.000], ["M9", 96.160, 110.000], ["M9", 96.160, 114.000], ["M9", 96.160, 118.000], ["M9", 96.160, 122.000], ["M9", 84.160, 160.000], ["M9", 84.160, 164.000], ["M9", 84.160, 168.000], ["M9", 84.160, 172.000], ["M9", 90.160, 160.000], ["M9", 90.160, 164.000], ["M9", 90.160, 168.000], ["M9", 90.160, 172.000], ["M9", 96.160, 160.000], ["M9", 96.160, 164.000], ["M9", 96.160, 168.000], ["M9", 96.160, 172.000], ["M9", 84.160, 210.000], ["M9", 84.160, 214.000], ["M9", 84.160, 218.000], ["M9", 84.160, 222.000], ["M9", 90.160, 210.000], ["M9", 90.160, 214.000], ["M9", 90.160, 218.000], ["M9", 90.160, 222.000], ["M9", 96.160, 210.000], ["M9", 96.160, 214.000], ["M9", 96.160, 218.000], ["M9", 96.160, 222.000], ["M9", 84.160, 260.000], ["M9", 84.160, 264.000], ["M9", 84.160, 268.000], ["M9", 84.160, 272.000], ["M9", 90.160, 260.000], ["M9", 90.160, 264.000], ["M9", 90.160, 268.000], ["M9", 90.160, 272.000], ["M9", 96.160, 260.000], ["M9", 96.160, 264.000], ["M9", 96.160, 268.000], ["M9", 96.160, 272.000], ["M9", 84.160, 310.000], ["M9", 84.160, 314.000], ["M9", 84.160, 318.000], ["M9", 84.160, 322.000], ["M9", 90.160, 310.000], ["M9", 90.160, 314.000], ["M9", 90.160, 318.000], ["M9", 90.160, 322.000], ["M9", 96.160, 310.000], ["M9", 96.160, 314.000], ["M9", 96.160, 318.000], ["M9", 96.160, 322.000], ["M9", 84.160, 360.000], ["M9", 84.160, 364.000], ["M9", 84.160, 368.000], ["M9", 84.160, 372.000], ["M9", 90.160, 360.000], ["M9", 90.160, 364.000], ["M9", 90.160, 368.000], ["M9", 90.160, 372.000], ["M9", 96.160, 360.000], ["M9", 96.160, 364.000], ["M9", 96.160, 368.000], ["M9", 96.160, 372.000], ["M9", 84.160, 410.000], ["M9", 84.160, 414.000], ["M9", 84.160, 418.000], ["M9", 84.160, 422.000], ["M9", 90.160, 410.000], ["M9", 90.160, 414.000], ["M9", 90.160, 418.000], ["M9", 90.160, 422.000], ["M9", 96.160, 410.000], ["M9", 96.160, 414.000], ["M9", 96.160, 418.000], ["M9", 96.160, 422.000], ["M9", 132.160, 10.000], ["M9", 132.160, 14.000], ["M9", 132.160, 18.000], ["M9", 132.160, 22.000], ["M9", 138.160, 10.000], ["M9", 138.160, 14.000], ["M9", 138.160, 18.000], ["M9", 138.160, 22.000], ["M9", 144.160, 10.000], ["M9", 144.160, 14.000], ["M9", 144.160, 18.000], ["M9", 144.160, 22.000], ["M9", 132.160, 60.000], ["M9", 132.160, 64.000], ["M9", 132.160, 68.000], ["M9", 132.160, 72.000], ["M9", 138.160, 60.000], ["M9", 138.160, 64.000], ["M9", 138.160, 68.000], ["M9", 138.160, 72.000], ["M9", 144.160, 60.000], ["M9", 144.160, 64.000], ["M9", 144.160, 68.000], ["M9", 144.160, 72.000], ["M9", 132.160, 110.000], ["M9", 132.160, 114.000], ["M9", 132.160, 118.000], ["M9", 132.160, 122.000], ["M9", 138.160, 110.000], ["M9", 138.160, 114.000], ["M9", 138.160, 118.000], ["M9", 138.160, 122.000], ["M9", 144.160, 110.000], ["M9", 144.160, 114.000], ["M9", 144.160, 118.000], ["M9", 144.160, 122.000], ["M9", 132.160, 160.000], ["M9", 132.160, 164.000], ["M9", 132.160, 168.000], ["M9", 132.160, 172.000], ["M9", 138.160, 160.000], ["M9", 138.160, 164.000], ["M9", 138.160, 168.000], ["M9", 138.160, 172.000], ["M9", 144.160, 160.000], ["M9", 144.160, 164.000], ["M9", 144.160, 168.000], ["M9", 144.160, 172.000], ["M9", 132.160, 210.000], ["M9", 132.160, 214.000], ["M9", 132.160, 218.000], ["M9", 132.160, 222.000], ["M9", 138.160, 210.000], ["M9", 138.160, 214.000], ["M9", 138.160, 218.000], ["M9", 138.160, 222.000], ["M9", 144.160, 210.000], ["M9", 144.160, 214.000], ["M9", 144.160, 218.000], ["M9", 144.160, 222.000], ["M9", 132.160, 260.000], ["M9", 132.160, 264.000], ["M9", 132.160, 268.000], ["M9", 132.160, 272.000], ["M9", 138.160, 260.000], ["M9", 138.160, 264.000], ["M9", 138.160, 268.000], ["M9", 138.160, 272.000], ["M9", 144.160, 260.000], ["M9", 144.160, 264.000], ["M9", 144.160, 268.000], ["M9", 144.160, 272.000], ["M9", 132.160, 310.000], ["M9", 132.160, 314.000], ["M9", 132.160, 318.000], ["M9", 132.160, 322.000], ["M9", 138.160, 310.000], ["M9", 138.160, 314.000], ["M9", 138.160, 318.000], ["M9", 138.160, 322.000], ["M9", 144.160, 310.000], ["M9", 144.160, 314.000], ["M9", 144.160, 318.000], ["M9", 144.160, 322.000], ["M9", 132.160, 360.000], ["M9", 132.160, 364.000], ["M9", 132.160, 368.000], ["M9", 132.160, 372.000], ["M9", 138.160, 360.000], ["M9", 138.160, 364.000], ["M9", 138.160, 368.000], ["M9", 138.160, 372.000], ["M9", 144.160, 360.000], ["M9", 144.160, 364.000], ["M9", 144.160, 368.000], ["M9", 144.160, 372.000], ["M9", 132.160, 410.000], ["M9", 132.160, 414.000], ["M9", 132.160, 418.000], ["M9", 132.160, 422.000], ["M9", 138.160, 410.000], ["M9", 138.160, 414.000], ["M9", 138.160, 418.000], ["M9", 138.160, 422.000], ["M9", 144.160, 410.000], ["M9", 144.160, 414.000], ["M9", 144.160, 418.000], ["M9", 144.160, 422.000]]
sources.VSS = [["M9", 9.160, 35.000], ["M9", 9.160, 39.000], ["M9", 9.160, 43.000], ["M9", 9.160, 47.000], ["M9", 15.160, 35.000], ["M9", 15.160, 39.000], ["M9", 15.160, 43.000], ["M9", 15.160, 47.000], ["M9", 21.160, 35.000], ["M9", 21.160, 39.000], ["M9", 21.160, 43.000], ["M9", 21.160, 47.000], ["M9", 9.160, 85.000], ["M9", 9.160, 89.000], ["M9", 9.160, 93.000], ["M9", 9.160, 97.000], ["M9", 15.160, 85.000], ["M9", 15.160, 89.000], ["M9", 15.160, 93.000], ["M9", 15.160, 97.000], ["M9", 21.160, 85.000], ["M9", 21.160, 89.000], ["M9", 21.160, 93.000], ["M9", 21.160, 97.000], ["M9", 9.160, 135.000], ["M9", 9.160, 139.000], ["M9", 9.160, 143.000], ["M9", 9.160, 147.000], ["M9", 15.160, 135.000], ["M9", 15.160, 139.000], ["M9", 15.160, 143.000], ["M9", 15.160, 147.000], ["M9", 21.160, 135.000], ["M9", 21.160, 139.000], ["M9", 21.160, 143.000], ["M9", 21.160, 147.000], ["M9", 9.160, 185.000], ["M9", 9.160, 189.000], ["M9", 9.160, 193.000], ["M9", 9.160, 197.000], ["M9", 15.160, 185.000], ["M9", 15.160, 189.000], ["M9", 15.160, 193.000], ["M9", 15.160, 197.000], ["M9", 21.160, 185.000], ["M9", 21.160, 189.000], ["M9", 21.160, 193.000], ["M9", 21.160, 197.000], ["M9", 9.160, 235.000], ["M9", 9.160, 239.000], ["M9", 9.160, 243.000], ["M9", 9.160, 247.000], ["M9", 15.160, 235.000], ["M9", 15.160, 239.000], ["M9", 15.160, 243.000], ["M9", 15.160, 247.000], ["M9", 21.160, 235.000], ["M9", 21.160, 239.000], ["M9", 21.160, 243.000], ["M9", 21.160, 247.000], ["M9", 9.160, 285.000], ["M9", 9.160, 289.000], ["M9", 9.160, 293.000], ["M9", 9.160, 297.000], ["M9", 15.160, 285.000], ["M9", 15.160, 289.000], ["M9", 15.160, 293.000], ["M9", 15.160, 297.000], ["M9", 21.160, 285.000], ["M9", 21.160, 289.000], ["M9", 21.160, 293.000], ["M9", 21.160, 297.000], ["M9", 9.160, 335.000], ["M9", 9.160, 339.000], ["M9", 9.160, 343.000], ["M9", 9.160, 347.000], ["M9", 15.160, 335.000], ["M9", 15.160, 339.000], ["M9", 15.160, 343.000], ["M9", 15.160, 347.000], ["M9", 21.160, 335.000], ["M9", 21.160, 339.000], ["M9", 21.160, 343.000], ["M9", 21.160, 347.000], ["M9", 9.160, 385.000], ["M9", 9.160, 389.000], ["M9", 9.160, 393.000], ["M9", 9.160, 397.000], ["M9", 15.160, 385.000], ["M9", 15.160, 389.000], ["M9", 15.160, 393.000], ["M9", 15.160, 397.000], ["M9", 21.160, 385.000], ["M9", 21.160, 389.000], ["M9", 21.160, 393.000], ["M9", 21.160, 397.000], ["M9", 57.160, 35.000], ["M9", 57.160, 39.000], ["M9", 57.160, 43.000], ["M9", 57.160, 47.000], ["M9", 63.160, 35.000], ["M9", 63.160, 39.000], ["M9", 63.160, 43.000], ["M9", 63.160, 47.000], ["M9", 69.160, 35.000], ["M9", 69.160, 39.000], ["M9", 69.160, 43.000], ["M9", 69.160, 47.000], ["M9", 57.160, 85.000], ["M9", 57.160, 89.000], ["M9", 57.160, 93.000], ["M9", 57.160, 97.000], ["M9", 63.160, 85.000], ["M9", 63.160, 89.000], ["M9", 63.160, 93.000], ["M9", 63.160, 97.000], ["M9", 69.160, 85.000], ["M9", 69.160, 89.000], ["M9", 69.160, 93.000], ["M9", 69.160, 97.000], ["M9", 57.160, 135.000], ["M9", 57.160, 139.000], ["M9", 57.160, 143.000], ["M9", 57.160, 147.000], ["M9", 63.160, 135.000], ["M9", 63.160, 139.000], ["M9", 63.160, 143.000], ["M9", 63.160, 147.000], ["M9", 69.160, 135.000], ["M9", 69.160, 139.000], ["M9", 69.160, 143.000], ["M9", 69.160, 147.000], ["M9", 57.160, 185.000], ["M9", 57.160, 189.000], ["M9", 57.160, 193.000], ["M9", 57.160, 197.000], ["M9", 63.160, 185.000], ["M9", 63.160, 189.000], ["M9", 63.160, 193.000], ["M9", 63.160, 197.000], ["M9", 69.160, 185.000], ["M9", 69.160, 189.000], ["M9", 69.160, 193.000], ["M9", 69.160, 197.000], ["M9", 57.160, 235.000], ["M9", 57.160, 239.000], ["M9", 57.160, 243.000], ["M9", 57.160, 247.000], ["M9", 63.160, 235.000], ["M9", 63.160, 239.000], ["M9", 63.160, 243.000], ["M9", 63.160, 247.000], ["M9", 69.160, 235.000], ["M9", 69.160, 239.000], ["M9", 69.160, 243.000], ["M9", 69.160, 247.000], ["M9", 57.160, 285.000], ["M9", 57.160, 289.000], ["M9", 57.160, 293.000], ["M9", 57.160, 297.000], ["M9", 63.160, 285.000], ["M9", 63.160, 289.000], ["M9", 63.160, 293.000], ["M9", 63.160, 297.000], ["M9", 69.160, 285.000], ["M9", 69.160, 289.000], ["M9", 69.160, 293.000], ["M9", 69.160, 297.000], ["M9", 57.160, 335.000], ["M9", 57.160, 339.000], ["M9", 57.160, 343.000], ["M9", 57.160, 347.000], ["M9", 63.160, 335.000], ["M9", 63.160, 339.000], ["M9", 63.160, 343.000], ["M9", 63.160, 347.000], ["M9", 69.160, 335.000], ["M9", 69.160, 339.000], ["M9", 69.160, 343.000], ["M9", 69.160, 347.000], ["M9", 57.160, 385.000], ["M9", 57.160, 389.000], ["M9", 57.160, 393.000], ["M9", 57.160, 397.000], ["M9", 63.160, 385.000], ["M9", 63.160, 389.000], ["M9", 63.160, 393.000], ["M9", 63.160, 397.000], ["M9", 69.160, 385.000], ["M9", 69.160, 389.000], ["M9", 69.160, 393.000], ["M9", 69.160, 397.000], ["M9", 111.160, 35.000], ["M9", 111.160, 39.000], ["M9", 111.160, 43.000], ["M9", 111.160, 47.000], ["M9", 117.160, 35.000], ["M9", 117.160, 39.000], ["M9", 117.160, 43.000], ["M9", 117.160, 47.000], ["M9", 111.160, 85.000], ["M9", 111.160, 89.000], ["M9", 111.160, 93.000], ["M9", 111.160, 97.000], ["M9", 117.160, 85.000], ["M9", 117.160, 89.000], ["M9", 117.160, 93.000], ["M9", 117.160, 97.000], ["M9", 111.160, 135.000], ["M9", 111.160, 139.000], ["M9", 111.160, 143.000], ["M9", 111.160, 147.000], ["M9", 117.160, 135.000], ["M9", 117.160, 139.000], ["M9", 117.160, 143.000], ["M9", 117.160, 147.000], ["M9", 111.160, 185.000], ["M9", 111.160, 189.000], ["M9", 111.160, 193.000], ["M9", 111.160, 197.000], ["M9", 117.160, 185.000], ["M9", 117.160, 189.000], ["M9", 117.160, 193.000], ["M9", 117.160, 197.000], ["M9", 111.160, 235.000], ["M9", 111.160, 239.000], ["M9", 111.160, 243.000], ["M9", 111.160, 247.000], ["M9", 117.160, 235.000], ["M9", 117.160, 239.000], ["M9", 117.160, 243.000], ["M9", 117.160, 247.000], ["M9", 111.160, 285.000], ["M9", 111.160, 289.000], ["M9", 111.160, 293.000], ["M9", 111.160, 297.000], ["M9", 117.160, 285.000], ["M9", 117.160, 289.000], ["M9", 117.160, 293.000], ["M9", 117.160, 297.000], ["M9", 111.160, 335.000], ["M9", 111.160, 339.000], ["M9", 111.160, 343.000], ["M9", 111.160, 347.000], ["M9", 117.160, 335.000], ["M9", 117.160, 339.000], ["M9", 117.160, 343.000], ["M9", 117.160, 347.000], ["M9", 111.160, 385.000], ["M9", 111.160, 389.000], ["M9", 111.160, 393.000], ["M9", 111.160, 397.000], ["M9", 117.160, 385.000], ["M9", 117.160, 389.000], ["M9", 117.160, 393.000], ["M9", 117.160, 397.000], ["M9", 159.160, 35.000], ["M9", 159.160, 39.000], ["M9", 159.160, 43.000], ["M9", 159.160, 47.000], ["M9", 165.160, 35.000], ["M9", 165.160, 39.000], ["M9", 165.160, 43.000], ["M9", 165.160, 47.000], ["M9", 171.160, 35.000], ["M9", 171.160, 39.000], ["M9", 171.160, 43.000], ["M9", 171.160, 47.000], ["M9", 159.160, 85.000], ["M9", 159.160, 89.000], ["M9", 159.160, 93.000], ["M9", 159.160, 97.000], ["M9", 165.160, 85.000], ["M9", 165.160, 89.000], ["M9", 165.160, 93.000], ["M9", 165.160, 97.000], ["M9", 171.160, 85.000], ["M9", 171.160, 89.000], ["M9", 171.160, 93.000], ["M9", 171.160, 97.000], ["M9", 159.160, 135.000], ["M9", 159.160, 139.000], ["M9", 159.160, 143.000], ["M9", 159.160, 147.000], ["M9", 165.160, 135.000], ["M9", 165.160, 139.000], ["M9", 165.160, 143.000], ["M9", 165.160, 147.000], ["M9", 171.160, 135.000], ["M9", 171.160, 139.000], ["M9", 171.160, 143.000], ["M9", 171.160, 147.000], ["M9", 159.160, 185.000], ["M9", 159.160, 189.000], ["M9", 159.160, 193.000], ["M9", 159.160, 197.000], ["M9", 165.160, 185.000], ["M9", 165.160, 189.000], ["M9", 165.160, 193.000], ["M9", 165.160, 197.000], ["M9", 171.160, 185.000], ["M9", 171.160, 189.000], ["M9", 171.160, 193.000], ["M9", 171.160, 197.000], ["M9", 159.160, 235.000], ["M9", 159.160, 239.000], ["M9", 159.160, 243.000], ["M9", 159.160, 247.000], ["M9", 165.160, 235.000], ["M9", 165.160, 239.000], ["M9", 165.160, 243.000], ["M9", 165.160, 247.000], ["M9", 171.160, 235.000], ["M9", 171.160, 239.000], ["M9", 171.160, 243.000], ["M9", 171.160, 247.000], ["M9", 159.160, 285.000], ["M9", 159.160, 289.000], ["M9", 159.160, 293.000], ["M9", 159.160, 297.000], ["M9", 165.160, 285.000], ["M9", 165.160, 289.000], ["M9", 165.160, 293.000], ["M9", 165.160, 297.000], ["M9", 171.160, 285.000], ["M9", 171.160, 289.000], ["M9", 171.160, 293.000], ["M9", 171.160, 297.000], ["M9", 159.160, 335.000], ["M9", 159.160, 339.000], ["M9", 159.160, 343.000], ["M9", 159.160, 347.000], ["M9", 165.160, 335.000], ["M9", 165.160, 339.000], ["M9", 165.160, 343.000], ["M9", 165.160, 347.000], ["M9", 171.160, 335.000], ["M9", 171.160, 339.000], ["M9", 171.160, 343.000], ["M9", 171.160, 347.000], ["M9", 159.160, 385.000], ["M9", 159.160, 389.000], ["M9", 159.160, 393.000], ["M9", 159.160, 397.000], ["M9", 165.160, 385.000], ["M9", 165.160, 389.000], ["M9", 165.160, 393.000], ["M9", 165.160, 397.000], ["M9", 171.160, 385.000], ["M9", 171.160, 389.000], ["M9", 171.160, 393.000], ["M9", 171.160, 397.000]]
