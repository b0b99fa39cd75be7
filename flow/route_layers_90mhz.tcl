# ----------------------------------------------------------------------------
# route_layers_90mhz.tcl  Global route capacity of the 90 MHz grade
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_layers.tcl]

# The grade's arbiter and grant logic, mapped for the shorter period, send
# more wires west past the keep-out's south edge, where the first global
# route overflowed nine gcell edges by one track each. met1 and met2 give
# up their reserve for pin access there, as met3 and met4 already do.
set_global_routing_layer_adjustment met1 0.00
set_global_routing_layer_adjustment met2 0.00
