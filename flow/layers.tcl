# Routing layers: M8 and M9 carry the grid alone

set_routing_layers -signal M2-M7 -clock M4-M7
