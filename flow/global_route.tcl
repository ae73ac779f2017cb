source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_SCRIPTS)/route_setup.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The stock stage stops at the first incremental reroute that leaves any
# overflow, so this one allows it and reports each step's congestion. What
# remains is left to the detailed router.
proc reroute {name} {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
}

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 5 -allow_congestion -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Setup repair at global-route parasitics, both corners. Slew and hold are
# left to the routed database: at this size repair_design took 28 minutes and
# hold repair 50 here. repair_antennas is not run, because the platform has
# no diode cell and the command then drops the global routes.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
reroute repair_timing

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# antennas on the global route, for the report only
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
