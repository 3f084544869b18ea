# Routing layers of cancan_sde

# Signals stay on M2 to M7 and clocks on M4 to M7. M8 and M9 hold the supply
# mesh alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# A quarter of each layer is held back from global routing for the detailed
# router's detours and pin access.
set_global_routing_layer_adjustment M2-M7 0.25
