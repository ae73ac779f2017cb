# One mode's constraints written out flat on a final database (VIEWS_SDC in,
# VIEWS_OUT out), with the slow corner alone loaded, so that the derates name
# the kit's own libraries and not the flow's copies for the fast corner.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_OUT)
