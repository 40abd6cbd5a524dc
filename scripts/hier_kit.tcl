# Kit views for the hierarchy checks

# Read every Vt flavor of the kit at one corner (SS or FF)
proc read_kit_corner {corner} {
    set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    if {[info commands suppress_message] ne ""} {
        source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
        suppress_message STA 1111
    }
    foreach vt {RVT LVT SLVT} {
        foreach pattern [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                             OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                             SEQ_${vt}_${corner}_nldm_220123.lib] {
            set file $dir/asap7sc7p5t_$pattern
            if {![file exists $file]} {
                error "no Liberty file $file"
            }
            read_liberty $file
        }
    }
}

# Fail at once on a missing input
proc need_file {path what} {
    if {$path eq "" || ![file exists $path]} {
        puts "FAIL no $what: $path"
        exit 1
    }
}
