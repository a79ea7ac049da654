# Farsund-DET logic tile, hardened once and placed sixteen times.
kind = "block"
kit = "asap7"

# twice the tile's estimate of 25,000 cells
cells = 50000

[limits]
# the tile's share of the 3% per rail; the top takes 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power]
mode = "func"
corner = "SS"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline fixed at RTL freeze: 58.212 x 69.120 um, 1:1.19, 58% starting utilization
[[goal]]
figure = "die_area_um2"
min = 4023.5
max = 4023.7
