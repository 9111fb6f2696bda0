# Fallow-CAE slice at the 1.1 GHz speed grade: the slice limits with the period, the SRAM power and the IR share changed
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the planned 22,000 cells of one slice

[limits]
ir_drop_pct = 0.36             # the slice's share of the 3% static drop per rail; the top has 2.64

[routing]
top_layer = "M5"               # slices route on M1 to M5; M6 and M7 belong to the top
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 6.6    # 6 mW at 1.0 GHz, scaled with the clock
macro_mw.fakeram_32x46 = 2.2
macro_mw.fakeregfile_32x46 = 2.2

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909              # 1.1 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: cells and SRAMs at 52% of the core, the SRAM column's height
[[goal]]
figure = "die_area_um2"
max = 14100                    # 66.5 x 211.7 um
