# A new session after a fast round's detailed route stopped with DRT-1231
# (flow/fast_route.tcl): the database before that route (NAME_retry.odb, as
# make renames it), with the nets of
# every instance within a micron of each pin in FAST_NAME_access.txt, four
# rows up and down, destroyed too, routed again.
source $::env(SCRIPTS_DIR)/load.tcl
set name $::env(FAST_NAME)
load_design ${name}_retry.odb fast.sdc
source $::env(FLOW_SCRIPTS)/route_setup.tcl
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/route_patch.tcl
source $::env(FLOW_SCRIPTS)/fast_route.tcl
set stream [open $::env(RESULTS_DIR)/${name}_access.txt]
set pins [split [string trim [read $stream]] \n]
close $stream
set instances {}
foreach pin $pins {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "$name: no instance for the pin $pin"
  }
  lappend instances $inst
}
set destroyed [destroy_neighbour_wires $instances 1.0 4]
utl::info FLW 986 "$name: [llength $pins] pins without access point, $destroyed more nets around them to be routed again"
fast_route $name
