# Global-route capacity by layer. The platform derates every layer by 0.25. Over the bank columns
# M1 to M4 are blocked and M6 is the only east-west layer, and M6 and M7 have few vias and no cell
# pins to lose tracks to; their power straps are already taken out as blockages. With the stock
# 0.25 the router still had 2,113 overflows after 15 of its 30 rounds, all horizontal and over
# the innermost bank columns (runs/first-route.rst).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
