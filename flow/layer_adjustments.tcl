# Global route capacity by layer

# Metal2 carries most of the pin access and crowds first, so the router keeps more of it in reserve.
# Placement saw a flat 0.3 instead, because these larger shares would inflate its cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
