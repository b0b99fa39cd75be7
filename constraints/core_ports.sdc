# ----------------------------------------------------------------------------
# core_ports.sdc  Port budgets of the core clock interfaces
# ----------------------------------------------------------------------------

# Ingress ports
set_input_delay  {*}$core_edge -max 5.3 [get_ports {ing*_valid ing*_sop ing*_data*}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {ing*_valid ing*_sop ing*_data*}]
set_output_delay {*}$core_edge -max 7.3 [get_ports ing*_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports ing*_ready]

# Grants and slot strobe
set_input_delay  {*}$core_edge -max 7.3 [get_ports gnt*]
set_input_delay  {*}$core_edge -min 0.0 [get_ports gnt*]

# Links
set_output_delay {*}$core_edge -max 7.3 [get_ports lnk*]
set_output_delay {*}$core_edge -min 0.0 [get_ports lnk*]

# Requests
set_output_delay {*}$core_edge -max 6.7 [get_ports req_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports req_*]
