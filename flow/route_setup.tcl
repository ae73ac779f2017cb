# A quarter of every layer held back left overflow between the macro
# columns, so less is held back and the rest is left to the detailed router.
# The floorplan stored the platform's setting, so it is replaced here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# The tree's double-spaced rule on 657 clock nets made the global router
# drop it net by net, ten congestion iterations at a time, for over half an
# hour. The clock nets take the default rule from the start.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 974 "$cleared nets leave their non-default rule"
