# A new session after a patch's detailed route stopped with DRT-1231
# (flow/patch_route.tcl): the database before that route (RETRY_NAME_retry.odb,
# as make renames it), read with the SDC RETRY_SDC of the results folder, with
# the nets of every instance within a micron of each pin in
# RETRY_NAME_access.txt, four rows up and down, destroyed too, routed again.
source $::env(SCRIPTS_DIR)/load.tcl
set name $::env(RETRY_NAME)
load_design ${name}_retry.odb $::env(RETRY_SDC)
source $::env(FLOW_SCRIPTS)/route_setup.tcl
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/route_patch.tcl
source $::env(FLOW_SCRIPTS)/patch_route.tcl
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
patch_route $name
