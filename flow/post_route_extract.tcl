# Parasitics of the detailed router's database for the repair after routing.
# After extraction in the repair's own session, the detailed router reads
# wires as open (DRT-0206).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_drt.spef
