# Routing layers of the compact derivative

set_routing_layers -signal M2-M7 -clock M4-M7

# A quarter of M2 and M3, where the pins are, is held back from global
# routing for the detailed router's pin access and detours, as on the base.
# M4 to M7 keep a fifth: the slot has 18% fewer tracks than the base for the
# same nets, and at a quarter its one crowded spot, at the lane 1 channel's
# mouth, ran 52 tracks over against 12 at a fifth with the same placement.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.20
