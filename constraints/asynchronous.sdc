# Both resets assert asynchronously and are released through a reset synchronizer on their own clock.
# The bound keeps the assertion within one core period, also in test mode where the port drives the flops.
set_max_delay -ignore_clock_latency 6.0 -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# The ring and the core are asynchronous. An update toggles a flag that crosses through a two-stage
# synchronizer, and the held values are captured only once it has settled, so one core period bounds
# the skew between the flag and the held values. Status crosses back to the ring by the same scheme.
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
