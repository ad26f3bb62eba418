# ============================================================================
# grt_layers.tcl : global-routing capacity by layer, before global routing
# ============================================================================

# Run 006 spent most of detailed routing on M2 (16,462 of 47,606 violations
# in the first pass were end-of-line keep-outs on M2, 6,470 rechecks), while
# global routing had filled M2 to 48% and M3 to 54% with M4 to M7 at 14-31%.
# Less M2 and M3 capacity for the global router moves wires up and leaves
# room beside the cell pins. The platform's default is 0.25 on every layer.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
