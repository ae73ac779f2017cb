# The clock branches above late port registers, sped up by threshold swaps
# (speed_up_late_port_branches in flow/clock_patch.tcl), in a session of its
# own ahead of the second round of repair after routing: it reads the
# database with its extraction at both corners and estimates nothing, so the
# choice rests on extracted parasitics, and the swaps change no wire, so the
# round after it reads its own extraction of the result with the tree's
# routes intact. In r13's first try the branches were sped up inside the
# round, after its repairs, and the resized drivers' nets were estimated from
# placement afterwards: the later passes read 79 and 81 port registers late
# where a trial at extracted parasitics read one.
#
#   CLOCK_BRANCHES_INPUT   database, in the results folder, with its SPEF
#   CLOCK_BRANCHES_OUTPUT  database to write there
source $::env(SCRIPTS_DIR)/load.tcl
set input $::env(CLOCK_BRANCHES_INPUT)
load_design $input 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/clock_patch.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $input].spef
}
report_worst_slack -max
report_worst_slack -min
# Late arrivals at SS with the late derate, as in the port registers' moves
# of the first round: 38 ps here are about 37 at sign-off, against 49.
speed_up_late_port_branches clk 38.0 0.8
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/$::env(CLOCK_BRANCHES_OUTPUT)
