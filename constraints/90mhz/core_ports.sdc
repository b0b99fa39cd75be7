# ----------------------------------------------------------------------------
# core_ports.sdc  Port budgets of the core clock interfaces, 90 MHz grade
# ----------------------------------------------------------------------------

# Each budget is that of the 75 MHz block times 75/90, rounded up to 10 ps,
# so that it keeps its share of the 11.111 ns period (specification, section
# on the 90 MHz grade). Shift mode keeps the budgets of the 75 MHz block.

# Ingress ports: 5.3 ns at 75 MHz
set_input_delay  {*}$core_edge -max 4.42 [get_ports {ing*_valid ing*_sop ing*_data*}]
set_input_delay  {*}$core_edge -min 0.0  [get_ports {ing*_valid ing*_sop ing*_data*}]

# Ready, the specification's own budget: 7.3 ns at 75 MHz
set_output_delay {*}$core_edge -max 6.09 [get_ports ing*_ready]
set_output_delay {*}$core_edge -min 0.0  [get_ports ing*_ready]

# Grants and slot strobe: 7.3 ns at 75 MHz
set_input_delay  {*}$core_edge -max 6.09 [get_ports gnt*]
set_input_delay  {*}$core_edge -min 0.0  [get_ports gnt*]

# Links: 7.3 ns at 75 MHz
set_output_delay {*}$core_edge -max 6.09 [get_ports lnk*]
set_output_delay {*}$core_edge -min 0.0  [get_ports lnk*]

# Requests: 6.7 ns at 75 MHz
set_output_delay {*}$core_edge -max 5.59 [get_ports req_*]
set_output_delay {*}$core_edge -min 0.0  [get_ports req_*]
