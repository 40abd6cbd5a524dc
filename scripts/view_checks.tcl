# Derated input checks of a timing view
#
# write_timing_model leaves set_timing_derate out of its setup and hold
# arcs, and takes every input at the transition the session gives it (none
# for a view, so zero). A parent that times the block through such a view
# misses the block's own OCV on the paths behind each input: on scc_tile
# run 20 at FF, chain_so[3]'s hold was 52.9 ps in the view and 62.2 ps in
# the tile's own derated analysis, and the top's buffers deliver 10 to over
# 100 ps of transition to the pins.
#
# view_checks measures each input's setup and hold check to the clock pin
# from the session's derated paths, at each data transition of a list, and
# writes them to a table for view_patch.py. Sourced after write_timing_model,
# in the same session and with the same SDC.
#
# With clock reconvergence pessimism removal off and no uncertainty, the
# required time at the input is the capture flop's required time less the
# data path, whatever the input delay and its reference pin:
#   setup check = capture edge - (arrival at input + setup slack)
#   hold check  = arrival at input - hold slack
# Measured again with no derate at zero transition, these must equal the
# model's own values; view_patch.py compares them and fails on a difference.

# {rise fall} check of one input, or "" where no path is constrained
# The setup check counts from the capture clock's next edge, one period on.
proc view_check {port check} {
    set values {}
    foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
                      -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            lappend values ""
            continue
        }
        set end [lindex $ends 0]
        set endpoint [get_property $end endpoint]
        if {[get_property $endpoint is_port]} {
            error "view_checks: [get_full_name $port] reaches the port [get_full_name $endpoint] without a register"
        }
        set slack [get_property $end slack]
        set period [get_property [get_property $end endpoint_clock] period]
        set start [lindex [get_property $end points] 0]
        set arrival [get_property $start arrival]
        if {[get_full_name [get_property $start pin]] ne [get_full_name $port]} {
            error "view_checks: the path from [get_full_name $port] starts at [get_full_name [get_property $start pin]]"
        }
        if {$check eq "setup"} {
            lappend values [expr {$period - ($arrival + $slack)}]
        } else {
            lappend values [expr {$arrival - $slack}]
        }
    }
    return $values
}

# Measure every data input at each transition and write the table
# clock_ports: the clock inputs, left out; slews: data transitions in the
# session's unit
proc view_checks {clock_ports slews output} {
    global sta_crpr_enabled
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend inputs $port
        }
    }
    set sta_crpr_enabled 0
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set table [open $output w]
    puts $table "pass\tslew\tport\tcheck\trise\tfall"
    set passes {}
    foreach slew $slews {
        lappend passes [list derated $slew]
    }
    lappend passes [list plain 0]
    foreach pass $passes {
        lassign $pass name slew
        if {$name eq "plain"} {
            set_timing_derate -early 1.0
            set_timing_derate -late 1.0
        }
        set_input_transition $slew $inputs
        set count 0
        foreach port $inputs {
            foreach check {setup hold} {
                set values [view_check $port $check]
                if {[lindex $values 0] eq "" && [lindex $values 1] eq ""} continue
                puts $table [join [list $name $slew [get_full_name $port] $check {*}$values] "\t"]
                incr count
            }
        }
        puts "view_checks: $name pass at $slew: $count checks"
    }
    close $table
}
