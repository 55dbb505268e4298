# Routing layers: M8 and M9 carry the grid alone

set_routing_layers -signal M2-M7 -clock M4-M7

# Keep tracks back for the detailed router, in placement's look at congestion
# as in global routing. M2 and M3 reach down to the cells' M1 pins and keep a
# quarter. M4 holds only the macros' pins, which the global router counts
# itself, and M5 to M7 only passing wires and vias, so these keep a tenth.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
