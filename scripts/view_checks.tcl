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

# One edge's check of one input from its worst path, as {check arrival
# period groups}, or "" where no path is constrained. Where the input
# reaches several path groups, the first path that the search returns
# counts, as in the tile's views. The setup check counts from the capture
# clock's next edge, one period on, so an input held by set_max_delay is
# not modelled: on top run 26 fab_rst_n read 1070.8 ps in the plain pass
# at SS where the model has -626.3 ps, and view_patch.py stopped on it.
proc view_path {port check edge} {
    set ends [find_timing_paths -${edge}_from $port -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
                  -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return ""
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
    return [list [check_value $check $arrival $slack $period] $arrival $period [llength $ends]]
}

proc check_value {check arrival slack period} {
    if {$check eq "setup"} {
        return [expr {$period - ($arrival + $slack)}]
    }
    return [expr {$arrival - $slack}]
}

# One edge's check of one input from the input's own worst slack, with the
# arrival and period that view_path gave in the first pass. The input's
# transition moves neither the arrival at the port nor the capture clock,
# so only the slack changes between the derated passes; the slack of the
# port's own vertex is the least over every path from it, which view_path
# takes too. A path search a port costs about 10 minutes a pass on the
# top's 8,894 inputs; the vertex slack costs a timing update.
proc vertex_check {port check edge arrival period} {
    set slack [get_property $port slack_[expr {$check eq "setup" ? "max" : "min"}]_$edge]
    if {abs($slack) > 1e20} {
        error "view_checks: [get_full_name $port] has no $check slack on its $edge edge, which its first pass had"
    }
    return [check_value $check $arrival $slack $period]
}

# Measure every data input at each transition and write the table
# clock_ports: the clock inputs, left out; slews: data transitions in the
# session's unit; method: search or vertex. With search every pass searches
# each input's worst path (view_path). With vertex the first derated pass
# and the plain pass search, the other derated passes take the vertex slack
# (vertex_check) on inputs that reach one path group, and one input in
# sample of those is searched again and must agree within 0.01 ps, else
# the script stops. An input that reaches several groups is searched on
# every pass, since its vertex slack is the least over all of them. On
# tile run 20 the two methods' tables agree within 0.0003 ps at SS and FF, which moves the
# fifth decimal of the views; the tile keeps search, so that its views stay
# those that the top was built on.
proc view_checks {clock_ports slews output {method search} {sample 25}} {
    if {$method ni {search vertex}} {
        error "view_checks: unknown method $method"
    }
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
    set first 1
    set found {}
    foreach pass $passes {
        lassign $pass name slew
        if {$name eq "plain"} {
            set_timing_derate -early 1.0
            set_timing_derate -late 1.0
        }
        set_input_transition $slew $inputs
        set by_vertex [expr {$method eq "vertex" && $name eq "derated" && !$first}]
        set count 0
        set compared 0
        set index 0
        foreach port $inputs {
            incr index
            set port_name [get_full_name $port]
            foreach check {setup hold} {
                set values {}
                foreach edge {rise fall} {
                    set key [list $port_name $check $edge]
                    set several 0
                    if {$by_vertex} {
                        set first_pass [dict get $found $key]
                        set several [expr {[llength $first_pass] && [lindex $first_pass 2] > 1}]
                    }
                    if {!$by_vertex || $several} {
                        set measured [view_path $port $check $edge]
                        if {$first} {
                            dict set found $key [lrange $measured 1 3]
                        }
                        lappend values [lindex $measured 0]
                        continue
                    }
                    if {![llength $first_pass]} {
                        lappend values ""
                        continue
                    }
                    set first_pass [lrange $first_pass 0 1]
                    set value [vertex_check $port $check $edge {*}$first_pass]
                    if {$index % $sample == 0} {
                        set searched [lindex [view_path $port $check $edge] 0]
                        if {$searched eq "" || abs($searched - $value) > 0.01} {
                            error "view_checks: $port_name $check $edge at $slew: $value by the vertex slack, '$searched' by the path"
                        }
                        incr compared
                    }
                    lappend values $value
                }
                if {[lindex $values 0] eq "" && [lindex $values 1] eq ""} continue
                puts $table [join [list $name $slew $port_name $check {*}$values] "\t"]
                incr count
            }
        }
        if {$name eq "derated"} {
            set first 0
        }
        puts "view_checks: $name pass at $slew: $count checks[expr {$by_vertex ? ", by the vertex slack, $compared compared with the path" : ""}]"
    }
    close $table
}
