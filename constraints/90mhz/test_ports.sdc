# ----------------------------------------------------------------------------
# test_ports.sdc  Port budgets of the scan and test pins, 90 MHz grade
# ----------------------------------------------------------------------------

# scan_out still carries chain data in functional mode, so the scan ports
# keep a budget there. At 75 MHz it was 10 ns of 13.333 ns; the grade keeps
# that share of its 11.111 ns period, 10 ns times 75/90 rounded up to 10 ps.
# Chain 7 runs on the register clock, whose period does not change, and keeps
# its 10 ns.

# Chains 0 to 6, on the core clock
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 8.34 $core_scan_in
set_input_delay  {*}$core_edge -min 0.0  $core_scan_in
set_output_delay {*}$core_edge -max 8.34 $core_scan_out
set_output_delay {*}$core_edge -min 0.0  $core_scan_out

# Chain 7, on the register clock
set_input_delay  {*}$register_edge -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$register_edge -min  0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_edge -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_edge -min  0.0 [get_ports {scan_out[7]}]

# Scan enable and test mode are static in each mode, so they are timed as
# arriving with the core clock edge.
set_input_delay  {*}$core_edge -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {scan_en test_mode}]
