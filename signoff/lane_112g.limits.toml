kind = "block"
kit = "asap7"

# twice the 25,000-cell estimate
cells = 50000

[timing]

[[timing.clock]]
name = "clk_tx"
modes = ["func"]
# 112G grade: 56 GBd at 50 symbols a cycle, the period of 1.12 GHz rounded down
period_ns = 0.8928
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
# the lane's share of the 3% per rail
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeram_32x46 = 0.5 }

[[goal]]
figure = "bench_codes_per_cycle"
min = 50

[[goal]]
figure = "bench_latency_cycles"
max = 6

# the outline frozen at RTL freeze: 47.088 x 164.16 um at 43.5% utilization
[[goal]]
figure = "die_area_um2"
min = 7729.9
max = 7730.1
