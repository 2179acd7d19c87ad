# Ordering partition of the 1 GHz speed grade, placed once
kind = "block"
kit = "asap7"
cells = 36000                     # twice the planned 18,000 cells

[limits]
ir_drop_pct = 0.5                 # the partition's share of the 3% per rail; the top has 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.529  # 3 mW at 850 MHz, scaled to 1 GHz

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000                 # 1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

# OUTLINE
# Drop-in for release 1.1: 171.936 x 88.560 um
[[goal]]
figure = "die_area_um2"
max = 15227
