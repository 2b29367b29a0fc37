kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.4

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_lookups_per_us"
min = 530

[[goal]]
figure = "bench_latency_cycles"
max = 20

# Outline at 53% partition utilization, declared at RTL freeze: die 161.892 x 162.000 um.
[[goal]]
figure = "die_area_um2"
max = 26227
