# Free scan_en in a shift session, after read_sdc
#
# The shift SDC holds scan_en at 1. With the kit's ICG model, OpenSTA
# passes no clock through an ICG whose SE pin is held at 1, so every
# register behind a clock gate (the FIFO entries, R6 and S1 at the top)
# would be left unclocked and out of the hold repair. With scan_en free,
# the gates pass the shift clock, and the shift and capture paths are both
# timed at the shift clock, as in flat timing (scripts/flat_load.tcl).
#
# The procedure reports how many register data pins have a hold check with
# scan_en held and with it free, and the worst hold over the pins that only
# the free scan_en times. It fails the session if freeing scan_en times no
# further register, since the top has gated registers on the shift clock.
# Argument: the label that starts each line of the report. Returns the data
# pins that only the free scan_en times, for shift_gated_hold.
proc shift_free_scan_en {label} {
    set data_pins [all_registers -data_pins]
    puts "$label: scan_en held"
    report_worst_slack -min -digits 1
    set held_untimed {}
    set held_timed 0
    foreach pin $data_pins {
        if {[get_property $pin slack_min] eq "INF"} {
            lappend held_untimed $pin
        } else {
            incr held_timed
        }
    }
    unset_case_analysis [get_ports scan_en]
    puts "$label: scan_en free"
    report_worst_slack -min -digits 1
    set free_timed 0
    foreach pin $data_pins {
        if {[get_property $pin slack_min] ne "INF"} { incr free_timed }
    }
    set gated {}
    foreach pin $held_untimed {
        if {[get_property $pin slack_min] ne "INF"} { lappend gated $pin }
    }
    puts [format "%s: %d of %d register data pins have a hold check with scan_en held, %d with scan_en free" \
              $label $held_timed [llength $data_pins] $free_timed]
    if {[llength $gated] == 0} {
        puts "$label: FAIL freeing scan_en timed no further register, where the top's clock-gated registers should be"
        exit 1
    }
    shift_gated_hold $label $gated
    return $gated
}

# Report the worst hold over the pins that shift_free_scan_en returned
proc shift_gated_hold {label pins} {
    set worst INF
    set worst_pin ""
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack eq "INF"} {
            puts "$label: FAIL [get_full_name $pin] has no hold check with scan_en free"
            exit 1
        }
        if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "%s: worst hold over the %d data pins that only the free scan_en times: %.1f ps at %s" \
              $label [llength $pins] $worst $worst_pin]
}
