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
