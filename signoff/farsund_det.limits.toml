# Farsund-DET top level: the specification's targets at SS, 0.63 V, 100 C, with hold also at FF.
kind = "block"
kit = "asap7"

# twice the top's own estimate of 12,000 cells; the tiles are hardened blocks
cells = 24000

[limits]
# 3% per rail in all, shared as 2% for the top and 1% inside a tile
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
corner = "SS"
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift runs both clocks at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["gram_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["mf_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

# the soft demapper sits across the uplink cluster, so 35% of the period is left inside
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan pins outside shift: a fifth of the period outside the block
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# steady-state interval between detected vectors, printed by the bench's workload run
[[goal]]
figure = "bench_cycles_per_vector"
max = 24.0

# outline fixed at RTL freeze: 571.428 x 212.760 um, two rows of eight tiles, channels 11.772 um
[[goal]]
figure = "die_area_um2"
min = 121576.0
max = 121578.0
