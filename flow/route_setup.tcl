# A quarter of every layer held back left overflow between the macro
# columns, so less is held back and the rest is left to the detailed router.
# The floorplan stored the platform's setting, so it is replaced here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
