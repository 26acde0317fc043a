source /opt/signoff/sdc.tcl
set ring_clock [at_mean_arrival clk_ring]

# configuration ring, north
set_input_delay {*}$ring_clock -max 16.0 [get_ports {ring_din ring_shift ring_upd}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_din ring_shift ring_upd}]
set_output_delay {*}$ring_clock -max 16.0 [get_ports ring_dout]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_dout]
