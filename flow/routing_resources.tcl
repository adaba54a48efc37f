# Global-route resources, shared by every stage that routes

# Routing resources are derated by layer, met1 most because of pin access and
# rails, the upper layers least. A region derate can only take tracks away, so
# the empty channels between SRAMs keep the layer's derate.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
