source $::env(FLOW_SCRIPTS)/fanout.tcl

# Buffers from synthesis are taken out here rather than by the placement
# script, so that the nets they split are seen whole.
remove_buffers

# The nets above the limit get trees by location from a first placement of
# the loads. The trees are held through the placement script's own removal
# of buffers and set free after global placement.
global_placement -skip_nesterov_place -density [place_density_with_lb_addon]
set ::fanout_buffers {}
set index 0
foreach net [high_fanout_nets] {
  set name [$net getName]
  set loads [llength [$net getITerms]]
  set levels [build_tree $net fanout_$index]
  utl::info FLW 957 "tree for $name: $loads pins, $levels levels"
  incr index
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fanout_* [$inst getName]]} {
    lappend ::fanout_buffers [$inst getName]
    $inst setDoNotTouch 1
  }
}
utl::info FLW 956 "[llength $::fanout_buffers] buffers in the trees of $index nets"
