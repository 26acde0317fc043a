set clk_period 6.666
source constraints/clocks.sdc

# Scan enable and test mode are left free, so that layout repairs the shift paths at the operating period.
source constraints/electrical.sdc
source constraints/clk_ports.sdc
source constraints/clk_ring_ports.sdc
source constraints/scan_ports.sdc
source constraints/asynchronous.sdc
