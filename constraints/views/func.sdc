set clk_period 6.666
source constraints/clocks.sdc

# scan enable and test mode held low in operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The timing model counts an input's driving cell into every arc of that input, so the views leave the
# port drivers to the chip. Port delays and loads are left out too, since the model sets them aside.
source constraints/asynchronous.sdc
