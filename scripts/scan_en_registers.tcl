# Hold scan_en at the registers, not at the clock gates, in shift
# OpenSTA passes no clock through the kit's ICG whose SE is held at 1, so
# the registers behind the clock gates would be left out. scan_en is freed
# at its port and held at 1 again at every register's SE pin, so that each
# scan flop takes SI and scan_en's own paths are not timed, as in shift,
# while the clock gates' SE pins stay free and pass the shift clock.
# Returns the number of clock gates; fails where there is no register or
# no clock gate on scan_en.
proc hold_scan_en_at_registers {label} {
    unset_case_analysis [get_ports scan_en]
    set register_se_pins {}
    set gate_se_pins 0
    foreach pin [get_pins -hierarchical */SE] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr gate_se_pins
        } else {
            lappend register_se_pins $pin
        }
    }
    if {[llength $register_se_pins] == 0 || $gate_se_pins == 0} {
        puts "FAIL $label: [llength $register_se_pins] register and $gate_se_pins clock gate SE pins, where both are expected"
        exit 1
    }
    set_case_analysis 1 $register_se_pins
    return $gate_se_pins
}
