# trees free for the resizer again
foreach name $::fanout_buffers {
  set buffer [[ord::get_db_block] findInst $name]
  if {$buffer eq "NULL"} {
    utl::error FLW 958 "tree buffer $name was removed during placement"
  }
  $buffer setDoNotTouch 0
}

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# buffers added at placement join the supplies
global_connect
