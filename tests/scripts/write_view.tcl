# inputs: DATABASE, SDC, CORNER (slow or fast), LIB; the block's Liberty view as flow/views.tcl
# writes it, from a case database without parasitics

source [file join [file dirname [info script]] ../../scripts/common.tcl]
read_corner_libraries $::env(CORNER)
read_db $::env(DATABASE)

rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(LIB)
