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

# Global placement holds the lanes and the palette cluster, which talk over
# one net for each palette flop, in zone L and the escape column's pin face,
# between the escape column and the even window banks. Without it they straddled the escape column in r10, and
# the global route overflowed over and below its lower macro. A tree buffer
# whose loads all lie in the fence joins it. The fence is taken away again
# after global placement (flow/place.tcl), so that repair and clock buffers
# need no group.
source $::env(FLOW_SCRIPTS)/zones.tcl
set members {}
foreach inst [$block getInsts] {
  if {[string match u_lanes.* [$inst getName]]} {
    dict set members $inst 1
  }
}
foreach inst $palette_cells {
  dict set members $inst 1
}
set tree_buffers 0
foreach name $::fanout_nets {
  set net [$block findNet $name]
  set inside 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $members [$iterm getInst]]} {
      set inside 0
    }
  }
  if {$inside} {
    dict set members [[$net getFirstOutput] getInst] 1
    incr tree_buffers
  }
}
# tree buffers that drive other tree buffers
set added 1
while {$added} {
  set added 0
  foreach name $::fanout_nets {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    if {[dict exists $members $driver]} {
      continue
    }
    set inside 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $members [$iterm getInst]]} {
        set inside 0
      }
    }
    if {$inside} {
      dict set members $driver 1
      incr tree_buffers
      set added 1
    }
  }
}
utl::info FLW 959 "lanes fence: $tree_buffers tree buffers join it"
lassign [zone_l_bounds] left right
fence lanes [dict keys $members] $left $core_bottom $right $core_top
