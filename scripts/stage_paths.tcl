source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Named stages of the plan. Each row gives the start, through and end points
# as queries on the flat netlist; an empty field is left out.
#  stage           from                                            through  to
set stages {
  {window read}    {get_cells -quiet u_window.g_bank*u_macro}      {}       {get_cells -quiet u_engine.r1_*}
  {aligner}        {get_cells -quiet u_engine.r1_*}                {}       {get_cells -quiet u_engine.r2_data*}
  {adder}          {get_cells -quiet {u_engine.r2_* u_engine.play_data*}} {} {get_cells -quiet u_engine.r3_data*}
  {lookup}         {get_cells -quiet {u_lanes.palette_q* u_lanes.fetch_*}} {} {get_cells -quiet u_lanes.lookup_pixel_q*}
  {hazard stall}   {get_cells -quiet {u_engine.stall_*_held* u_engine.u_issue.stall_*_held* u_window.u_issue.stall_*_held*}} {} {get_pins -quiet u_window.g_bank*u_macro/*_in*}
  {hazard stall}   {get_cells -quiet {u_engine.stall_*_held* u_engine.u_issue.stall_*_held* u_window.u_issue.stall_*_held*}} {} {get_pins -quiet {u_engine.cand_*_held*/D u_engine.*/ENA}}
  {pass-through}   {get_ports -quiet ref_in*}                      {}       {get_cells -quiet u_passthrough.stage_one*}
  {pass-through}   {get_cells -quiet u_passthrough.stage_two*}     {}       {get_ports -quiet ref_out*}
  {AXI boundary}   {get_ports -quiet axil_*}                       {}       {get_cells -quiet u_registers.*}
  {AXI boundary}   {get_cells -quiet u_registers.*}                {}       {get_ports -quiet axil_*}
}

set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set core [$block getCoreArea]

# the slow corner, or the only one that placement reads
set corner {}
if {[info exists ::env(CORNERS)] && "slow" in $::env(CORNERS)} {
  set corner {-corner slow}
}

set report [open $::env(REPORTS_DIR)/stage_paths.txt w]
puts $report [format "instances                %8d" [llength [$block getInsts]]]
puts $report [format "utilization              %8.1f %%" [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
puts $report [format "worst setup slack (slow) %8.1f ps" [worst_slack -max {*}$corner]]
puts $report [format "total negative slack     %8.1f ps" [total_negative_slack -max {*}$corner]]
puts $report ""
puts $report [format "%-14s %9s %9s %9s %6s  %s" stage slack_ps stage_ps logic_ps cells "start -> end"]

# The stage counts from the launching edge, with the clock to output or the
# input delay, and the logic from the start point's output.
proc report_path {stage end} {
  set points [get_property $end points]
  set launch [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  puts $::report [format "%-14s %9.1f %9.1f %9.1f %6d  %s -> %s" $stage [get_property $end slack] \
    $arrival [expr {$arrival - $launch}] [expr {[llength $points] - 1}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

report_path worst [lindex [find_timing_paths -path_delay max {*}$corner -sort_by_slack -group_path_count 1] 0]

foreach {stage from through to} $stages {
  set arguments {}
  foreach {option query} [list -from $from -through $through -to $to] {
    if {$query ne ""} {
      set objects [eval $query]
      if {[llength $objects] == 0} {
        utl::error FLW 970 "stage $stage: $option matches nothing ($query)"
      }
      lappend arguments $option $objects
    }
  }
  set ends [find_timing_paths {*}$arguments -path_delay max {*}$corner -group_path_count 1]
  if {[llength $ends] == 0} {
    puts $report [format "%-14s %9s" $stage "no path"]
    continue
  }
  report_path $stage [lindex $ends 0]
}
close $report
