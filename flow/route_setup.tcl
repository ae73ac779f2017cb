# The floorplan stored the platform's setting (a quarter of every layer held
# back), so it is replaced here. In r07, 15% of every layer gave 353 overflow,
# but the global route filled M3 to 43% and M2 to 31% against 13% on M7, and
# the detailed router's first iteration left 35,000 violations on M2 and
# 19,000 on M3 where the cells' pins crowd them. More of M2 and M3 is held
# back, so that the global route lifts wires to the upper layers, and less of
# M6 and M7, which cross the macro columns and carry most of the overflow.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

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
