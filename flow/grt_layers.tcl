# M2 and M3 are held back, since the detailed router needs their tracks to reach the cell pins: at
# the platform's 0.25 half of its round-0 violations lay on M2. Over the bank columns M6 is the only
# east-west layer, so M6 and M7 keep their whole capacity (runs/route-layers.rst).
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0
