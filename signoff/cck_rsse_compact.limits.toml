kind = "block"
kit = "ihp-sg13g2"

# planned size 110,000 cells, ceiling at twice the estimate
cells = 220000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 150 MHz in operation and 25 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# ring clock, asynchronous to the core
[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# west chip input and its ready
[[timing.port]]
name = "chip_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

# west tentative decision to the carrier tracker
[[timing.port]]
name = "tent_*"
modes = ["func", "shift"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

# east decided bits to the descrambler
[[timing.port]]
name = "dec_*"
modes = ["func", "shift"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

# north ring ports on clk_ring
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

# every other port, clocks and scan included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# throughput: one symbol every 109 cycles at 11 Mb/s
[[goal]]
figure = "bench_symbol_cycles"
max = 109

# survivor recursion, 64/LANES + 14 cycles at two lanes
[[goal]]
figure = "bench_max_recursion_cycles"
max = 46

# decided bits at most 17 symbol periods after the last chip
[[goal]]
figure = "bench_max_decision_offset_cycles"
max = 1854

# one offset for every symbol and both rates
[[goal]]
figure = "decision_offset_spread"
value = "bench_max_decision_offset_cycles - bench_min_decision_offset_cycles"
max = 0

# compact outline for a square slot: at most 90% of the 5,060,615 um2 die, each side at most 2,134.1 um
[[goal]]
figure = "die_area_um2"
max = 4554553

[[goal]]
figure = "die_width_um"
max = 2134.1

[[goal]]
figure = "die_height_um"
max = 2134.1
