# CLOCK LAYERS
# The tree was estimated as M5 wire, so its nets route on M4 to M6.
set_routing_layers -clock M4-M6
