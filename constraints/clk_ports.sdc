source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# chip input, west
set chip_inputs [get_ports {chip_valid chip_i[*] chip_q[*] chip_tap chip_last}]
set_input_delay {*}$core_clock -max 3.0 $chip_inputs
set_input_delay {*}$core_clock -min 0.0 $chip_inputs
set_output_delay {*}$core_clock -max 3.0 [get_ports chip_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports chip_ready]

# tentative decision, west
set_output_delay {*}$core_clock -max 3.0 [get_ports {tent_valid tent_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {tent_valid tent_data[*]}]

# decided bits, east
set_output_delay {*}$core_clock -max 3.3 [get_ports {dec_valid dec_data[*] dec_last}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {dec_valid dec_data[*] dec_last}]
