source $::env(FLOW_SCRIPTS)/fanout.tcl
foreach name $::fanout_nets {
  unset_dont_touch [get_nets $name]
}

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# trees for the nets held out of placement
set block [ord::get_db_block]
set index 0
foreach name $::fanout_nets {
  set net [$block findNet $name]

  # a port buffer added at placement leaves the loads on its output
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
    set output [[[lindex [$net getITerms] 0] getInst] findITerm Y]
    if {$output eq "NULL"} {
      break
    }
    set net [$output getNet]
  }
  set loads [llength [$net getITerms]]
  set levels [build_tree $net fanout_$index]
  utl::info FLW 957 "tree for $name: $loads pins, $levels levels"
  incr index
}

# buffers added at placement join the supplies
global_connect
