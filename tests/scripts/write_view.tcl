# inputs: DATABASE, SDC, CORNER (slow or fast), LIB; the block's Liberty view as flow/views.tcl
# writes it, from a case database without parasitics

set process [dict get {slow SS fast FF} $::env(CORNER)]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach group [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
            OA_${flavour}_${process}_nldm_211120.lib.gz SEQ_${flavour}_${process}_nldm_220123.lib \
            SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
        read_liberty $kit/asap7sc7p5t_$group
    }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $kit/$macro.lib
}
read_db $::env(DATABASE)

rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(LIB)
