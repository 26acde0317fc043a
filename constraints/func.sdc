set clk_period 6.666
source constraints/clocks.sdc

# scan enable held low in operation
set_case_analysis 0 [get_ports scan_en]
# test mode held low, so the reset synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]

source constraints/electrical.sdc
source constraints/clk_ports.sdc
source constraints/clk_ring_ports.sdc
source constraints/scan_ports.sdc
source constraints/asynchronous.sdc
