set clk_period 40.0
source constraints/clocks.sdc

# scan enable held high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test mode held high, so each reset port bypasses its synchronizer
set_case_analysis 1 [get_ports test_mode]

# The timing model counts an input's driving cell into every arc of that input, so the views leave the
# port drivers to the chip. Port delays and loads are left out too, since the model sets them aside.
source constraints/asynchronous.sdc
