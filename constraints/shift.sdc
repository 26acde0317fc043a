set clk_period 40.0
source constraints/clocks.sdc

# scan enable held high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test mode held high, so each reset port bypasses its synchronizer
set_case_analysis 1 [get_ports test_mode]

source constraints/electrical.sdc
source constraints/clk_ports.sdc
source constraints/clk_ring_ports.sdc
source constraints/scan_ports.sdc
source constraints/asynchronous.sdc
