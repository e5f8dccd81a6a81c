kind = "block"
kit = "asap7"

# twice the 14,000-cell estimate of the top's own logic
cells = 28000

[timing]

[[timing.clock]]
name = "clk_tx"
modes = ["func"]
# 112G grade: 56 GBd at 50 symbols a cycle, the period of 1.12 GHz rounded down
period_ns = 0.8928
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_bc"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.330]

# source-synchronous with the forwarded clk_bc
[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 1.6]
against = "pin"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[limits]
# the top's share of the 3% per rail
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_codes_per_cycle"
min = 400

[[goal]]
figure = "bench_latency_cycles"
max = 6

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0
