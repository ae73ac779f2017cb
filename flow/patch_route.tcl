# Detailed route of a patch's changed nets (route_patch in
# flow/route_patch.tcl), in the repair after routing and in the 1.06 GHz ECO's
# rounds, with the database written as NAME.odb. Where the router stops on a
# pin without access point (DRT-1231: on u_builder.count_flags[24]_reg/SI in
# the first try of the 1.06 GHz ECO's round 1 on r12's base, in the third
# iteration), the database as it stood before the route is written as
# NAME_preroute.odb and the pin appended to NAME_access.txt, for a new session
# (flow/route_retry.tcl) to reroute that pin's neighbourhood as well and route
# again. A second start of the router in the same session kept 44,328
# violations unworked in r12's base.
proc access_point_pin {} {
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  if {![file readable $log]} {
    return {}
  }
  set stream [open $log]
  set pin {}
  while {[gets $stream line] >= 0} {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
  }
  close $stream
  return $pin
}

proc patch_route {name} {
  if {[catch {route_patch $name $::env(REPORTS_DIR)/${name}_drc.rpt} message]} {
    set pin [access_point_pin]
    if {[string match *DRT-1231* $message] && $pin ne {}} {
      write_db $::env(RESULTS_DIR)/${name}_preroute.odb
      set stream [open $::env(RESULTS_DIR)/${name}_access.txt a]
      puts $stream $pin
      close $stream
      utl::warn FLW 983 "$name: no access point on $pin; the database before the route is ${name}_preroute.odb"
    }
    error $message
  }
  write_db $::env(RESULTS_DIR)/$name.odb
}
