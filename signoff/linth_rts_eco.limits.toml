kind = "block"
kit = "asap7"

# twice the planned 22,000 cells of the top's own logic
cells = 44000

# top share of the 3% static drop
[limits]
ir_drop_pct = 2.0

# signals up to M7, M8 and M9 for the supply mesh
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.175 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.026]

# register ring, 100 MHz, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# scan shift, 100 MHz, on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# clock ports
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

# fragment descriptors from the adjoining framers
[[timing.port]]
name = ["frag_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# buffer allocation and egress free
[[timing.port]]
name = ["alloc_*", "efree_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# frame descriptors to the far queue manager
[[timing.port]]
name = ["fdesc_*"]
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# PON frame tick
[[timing.port]]
name = ["pon_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"

# register ring on ring_clk
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan shift, 40% of the period on every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# resets and static test controls
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# fragments accepted per cycle with all sixteen ports loaded
[[goal]]
figure = "bench_frags_per_cycle"
min = 3.96

# outline fixed at RTL freeze, 466.02 x 235.98 um
[[goal]]
figure = "die_area_um2"
max = 109971.5
