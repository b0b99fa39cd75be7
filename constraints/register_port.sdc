# ----------------------------------------------------------------------------
# register_port.sdc  Port budgets of the register clock interface
# ----------------------------------------------------------------------------

set_input_delay  {*}$register_edge -max 20.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$register_edge -min  0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register_edge -max 20.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_edge -min  0.0 [get_ports {reg_ack reg_rdata*}]
