# ----------------------------------------------------------------------------
# route_layers.tcl  Global route capacity of each routing layer
# ----------------------------------------------------------------------------

# The stock 0.2 on every layer overflows the channels between the SRAMs. The
# channels hold few cells, so few tracks go to pin access there, and the
# buses run on met3 and met4, which keep no reserve. met1 and met2 keep a
# little for the pin access of the open regions. Detailed routing ended
# clean at these values and at 0.15, 0.15, 0.10 and 0.10.
set_global_routing_layer_adjustment met1 0.05
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.00

set_routing_layers -signal met1-met4 -clock met3-met4
