# report lines, which finish also copies to REPORT

set lines {}

proc say {text} {
    puts $text
    lappend ::lines $text
}

proc finish {status text} {
    say $text
    if {[info exists ::env(REPORT)]} {
        file mkdir [file dirname $::env(REPORT)]
        set stream [open $::env(REPORT) w]
        puts $stream [join $::lines "\n"]
        close $stream
    }
    exit $status
}

# the kit's cell libraries and the memory macros' views at one corner (slow or fast)
proc read_corner_libraries {corner} {
    set process [dict get {slow SS fast FF} $corner]
    set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach flavour {LVT RVT SLVT} {
        foreach group [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                OA_${flavour}_${process}_nldm_211120.lib.gz SEQ_${flavour}_${process}_nldm_220123.lib \
                SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
            read_liberty $kit/asap7sc7p5t_$group
        }
    }
    read_macro_libraries
}

# the macros' single view counts in ns, so a session that reads it first reads its SDC in ns
proc read_macro_libraries {} {
    foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
        read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
    }
}
