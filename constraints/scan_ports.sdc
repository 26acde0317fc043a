source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival clk_ring]

# scan chains 0 to 15 on clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set ring_scan_in [get_ports {scan_in[16]}]
set ring_scan_out [get_ports {scan_out[16]}]
set_input_delay {*}$core_clock -max 2.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 2.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out

# scan chain 16 on clk_ring
set_input_delay {*}$ring_clock -max 2.0 $ring_scan_in
set_input_delay {*}$ring_clock -min 0.0 $ring_scan_in
set_output_delay {*}$ring_clock -max 2.0 $ring_scan_out
set_output_delay {*}$ring_clock -min 0.0 $ring_scan_out

# scan enable and test mode
set_input_delay {*}$core_clock -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode}]
