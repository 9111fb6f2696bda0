# Fallow-CAE slice partition, window-64 derivative: the slice limits with the cell ceiling of the deeper window and its outline at 52%
kind = "block"
kit = "asap7"
cells = 64000                  # ceiling: twice the planned 32,000 cells of a slice with a 64-deep window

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

# Outline after the first full pass: 5,160.0 um2 of cells and 5,856.3 um2 of SRAM at 52% of the core
[[goal]]
figure = "die_area_um2"
max = 21950                    # 103.3 x 211.7 um, or 86.0 x 254.9 um with the taller column
