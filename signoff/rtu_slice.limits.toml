# Traversal slice, hardened four times in the top.
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram7_64x256 = 1.2, fakeregfile_128x64 = 0.8, fakeregfile_32x46 = 0.3 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.142857
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# Outline at 52% utilization: placed standard cells with taps (5,550 um2) and the six SRAMs (4,850 um2) over a
# 1.3:1 core of 20,000 um2 with 2.16 um margins gives 165.6 x 128.4 um. The bounds hold it within 2%.
[[goal]]
figure = "die_area_um2"
min = 20850.0
max = 21700.0
