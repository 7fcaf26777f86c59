kind = "block"
kit = "asap7"

# twice the planned 30,000 cells
cells = 60000

# buffer-manager share of the 3% static drop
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

# one allocation per bank and cycle, eight banks
[[goal]]
figure = "bench_allocs_per_cycle"
min = 7.92

# one splice or link write per bank and cycle, eight banks
[[goal]]
figure = "bench_writes_per_cycle"
min = 7.92

# outline fixed at RTL freeze, 28.62 x 142.29 um
[[goal]]
figure = "die_area_um2"
max = 4072.4
