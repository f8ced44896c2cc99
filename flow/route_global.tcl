# ROUTING LAYERS
# Signals and the clock stay on M2 to M7, and M8 and M9 carry power only.
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7

# LAYER ADJUSTMENTS
# With 0.25 on every layer the two-lane block routed globally with no
# overflow and at most 30% usage (M3), so the stock value stands.
set_global_routing_layer_adjustment M2-M7 0.25
