# Global-route resources, shared by every stage that routes

# Every layer keeps the platform's derate of 0.2. Over most sky130hd cells
# met1 carries only the rails, since the signal pins are on li1, so the 0.45 on
# met1 and 0.35 on met2 used before held back tracks that the detailed router
# can use, and left the global route short of tracks in the south band.
# A region derate can only take tracks away, so the empty channels between
# SRAMs keep the layer's derate.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.2
