# Hand-off timing view of a final database at one corner (VIEWS_CORNER, the
# only corner loaded: with several, the fast view takes the slow delays) from
# one mode's SDC (VIEWS_SDC), written to VIEWS_LIB; with VIEWS_LEF set, the
# abstract LEF as well. The SDC's set_driving_cell is left out here, because
# write_timing_model counts an input's driving cell into every arc from that
# input, the clock port's too; the chip's own drivers come in at the top.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
# the model carries the tree's own latency, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $::env(VIEWS_CORNER) $::env(VIEWS_LIB)
if {[env_var_exists_and_non_empty VIEWS_LEF]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
