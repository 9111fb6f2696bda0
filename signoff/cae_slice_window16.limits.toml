# Fallow-CAE slice partition, window-16 derivative: the slice limits with the cell ceiling of the shallower window; the outline joins after the first full pass
kind = "block"
kit = "asap7"
cells = 45000                  # ceiling: twice the planned 22,500 cells of a slice with a 16-deep window

[limits]
ir_drop_pct = 0.5              # the slice's share of the 3% static drop per rail; the top has 2.5

[routing]
top_layer = "M5"               # slices route on M1 to M5; M6 and M7 belong to the top
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 6.0
macro_mw.fakeram_32x46 = 2.0
macro_mw.fakeregfile_32x46 = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]
