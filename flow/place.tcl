source $::env(FLOW_SCRIPTS)/zones.tcl

# The lanes fence served global placement only (flow/place_setup.tcl).
lassign [zone_l_bounds] left right
set inside 0
set lanes_cells 0
foreach inst [$block getInsts] {
  if {[string match u_lanes.* [$inst getName]]} {
    incr lanes_cells
    set x [microns [lindex [$inst getLocation] 0]]
    if {$x >= $left - 1.0 && $x <= $right + 1.0} {
      incr inside
    }
  }
}
utl::info FLW 933 "after global placement $inside of $lanes_cells lanes cells lie in zone L"
remove_fence lanes

# trees free for the resizer again
foreach name $::fanout_nets {
  if {[[ord::get_db_block] findNet $name] eq "NULL"} {
    utl::error FLW 958 "tree net $name was removed during placement"
  }
  unset_dont_touch [get_nets $name]
}

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# buffers added at placement join the supplies
global_connect
