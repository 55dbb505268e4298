# Routing layers: M8 and M9 carry the grid alone

set_routing_layers -signal M2-M7 -clock M4-M7

# Keep tracks back for the detailed router, in placement's look at congestion
# as in global routing: a quarter on M2 to M4, which hold the cell and macro
# pins, and a tenth above, where wires only pass
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
