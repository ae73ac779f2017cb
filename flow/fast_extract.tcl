# Parasitics of a round's start database, in a session of their own: after
# extraction in the round's session the detailed router reads wires as open
# (DRT-0206).
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(FAST_START) fast.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/fast_round$::env(FAST_ROUND).spef
