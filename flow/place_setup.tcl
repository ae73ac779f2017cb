source $::env(FLOW_SCRIPTS)/fanout.tcl

# Buffers from synthesis are taken out here rather than by the placement
# script, so that the nets they split are seen whole.
remove_buffers

# The nets above the limit get trees by location from a first placement of
# the loads. The nets inside each tree are held through the placement
# script's own removal of buffers and set free after global placement.
global_placement -skip_nesterov_place -density [place_density_with_lb_addon]
set index 0
foreach net [high_fanout_nets] {
  set name [$net getName]
  set loads [llength [$net getITerms]]
  set levels [build_tree $net fanout_$index]
  utl::info FLW 957 "tree for $name: $loads pins, $levels levels"
  incr index
}

# The first placement only shaped the trees. Its cells are taken off the
# core again, because a fence counts any other cell left inside it as fixed.
set ::fanout_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fanout_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    lappend ::fanout_nets [$net getName]
    set_dont_touch [get_nets [$net getName]]
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}
utl::info FLW 956 "[llength $::fanout_nets] buffers in the trees of $index nets"
