kind = "block"
kit = "asap7"

# twice the planned 60,000 cells of one slice
cells = 120000

# slice share of the 3% static drop
[limits]
ir_drop_pct = 1.0

# partitions route on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 1.175 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.026]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# one fragment accepted per cycle with all four ports loaded
[[goal]]
figure = "bench_frags_per_cycle"
min = 0.99

# accepted fragment to its link-write request, without contention
[[goal]]
figure = "bench_link_latency_cycles"
max = 7

# outline fixed at RTL freeze, 98.28 x 204.66 um
[[goal]]
figure = "die_area_um2"
max = 20114.0
