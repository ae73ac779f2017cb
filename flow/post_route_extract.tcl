# Parasitics of the detailed router's database for the repair after routing.
# After extraction in the repair's own session, the detailed router reads
# wires as open (DRT-0206).
source $::env(SCRIPTS_DIR)/load.tcl
set input $::env(POST_ROUTE_INPUT)
load_design $input 5_1_grt.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/[file rootname $input].spef
