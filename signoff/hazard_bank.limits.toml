kind = "block"
kit = "asap7"
cells = 40000                     # twice the planned 20,000 of one bank

[limits]
ir_drop_pct = 1.0                 # the bank's share of 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[goal]]                          # outline at 52% utilization: 7,159 um2 of cells and macros (run 020) over a 13,767 um2 core
figure = "die_area_um2"
max = 14300
