# Derated clock-to-output window of a timing view

# Output loads of each output's clk arcs in a view, as a dict of port to loads
proc view_output_loads {view} {
    set handle [open $view r]
    set loads {}
    set port ""
    set output 0
    set table ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> port]} {
            set output 0
            set table ""
            continue
        }
        if {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
            set output [expr {$direction eq "output"}]
            continue
        }
        if {!$output} continue
        if {[regexp {^\s*(cell_rise|cell_fall)\(([^)]*)\)\s*\{} $line -> table template]} {
            if {$template eq "scalar"} {
                error "view_arcs: $port has a scalar $table in $view, so it has no load index"
            }
            continue
        }
        if {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\)\s*;} $line -> index]} {
            set values [lmap value [split $index ,] { string trim $value }]
            if {[dict exists $loads $port] && [dict get $loads $port] ne $values} {
                error "view_arcs: $port has two load indexes in $view: [dict get $loads $port] and $values"
            }
            dict set loads $port $values
            set table ""
        }
    }
    close $handle
    if {![dict size $loads]} {
        error "view_arcs: $view has no output arc with a load index"
    }
    return $loads
}

# Earliest and latest arrival of each output from the registers, by edge
# The path with the worst slack at an output is its earliest (min) or
# latest (max) arrival, because every path to one output has the same
# required time.
proc register_arrivals {starts kind edge} {
    set found {}
    set ends [find_timing_paths -from $starts -${edge}_to [all_outputs] -path_delay $kind \
                  -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        set pin [$end pin]
        if {![$pin is_top_level_port]} continue
        dict set found [get_full_name $pin] [expr {[$end data_arrival_time] * 1e12}]
    }
    return $found
}

# Total capacitance of an output's net with no load on the port
proc port_net_cap {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "view_arcs: the output $name has no net in the database"
    }
    set net [[$term getNet] getName]
    tee -quiet -variable ::view_arcs_report [list report_net -digits 5 $net]
    if {![regexp {Total capacitance: ([-0-9.eE+]+)} $::view_arcs_report -> cap]} {
        error "view_arcs: no total capacitance in the report of net $net"
    }
    return $cap
}

# Measure every output at each load of its view arcs and write the table
# Load 0 is measured as well, for view_arcs.py to compare with the model at
# the net's own capacitance, where write_timing_model took its arrival.
proc view_arcs {view sdc spef output} {
    set loads [view_output_loads $view]
    set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
    set unmodelled {}
    foreach port $outputs {
        if {![dict exists $loads $port]} {
            lappend unmodelled $port
        }
    }
    if {[llength $unmodelled]} {
        error "view_arcs: [llength $unmodelled] outputs have no clk arc in $view, first [lindex $unmodelled 0]"
    }
    puts "view_arcs: [llength $outputs] outputs, load index [lsort -unique [dict values $loads]] fF"
    set net_caps {}
    foreach port $outputs {
        dict set net_caps $port [port_net_cap $port]
    }

    # Restore the SDC's derates
    # view_checks ends on its plain pass with every derate at 1.0, so the
    # SDC is read again to time with its own derates.
    read_sdc $sdc

    # Free scan_en
    # With scan_en held at 1 OpenSTA passes no clock through the kit's
    # clock gates, and with it held at 0 the shift paths are not timed. Left
    # free, the paths of both modes reach the outputs.
    unset_case_analysis [get_ports scan_en]
    set starts [all_registers -clock_pins]
    puts "view_arcs: scan_en free, paths from [llength $starts] register clock pins"

    # Measure at each load
    set all_loads [lsort -real -unique [concat 0 {*}[dict values $loads]]]
    set table {}
    foreach load $all_loads {
        set_load $load [all_outputs]

        # Read the wires again, because a net's reduced parasitics keep the
        # port load of their first delay calculation, and a new set_load on
        # the port would otherwise be lost
        read_spef $spef

        foreach edge {rise fall} {
            foreach kind {min max} {
                dict set table $load $edge $kind [register_arrivals $starts $kind $edge]
            }
        }
        puts "view_arcs: load $load fF measured"
    }

    # Write one row per output, edge and load
    set handle [open $output w]
    puts $handle "port\tnet_cap\tedge\tload\tearliest\tlatest"
    set missing {}
    set rows 0
    foreach port $outputs {
        set net_cap [dict get $net_caps $port]
        foreach load [concat 0 [dict get $loads $port]] {
            foreach edge {rise fall} {
                set row [list $port $net_cap $edge $load]
                foreach kind {min max} {
                    set arrivals [dict get $table $load $edge $kind]
                    if {![dict exists $arrivals $port]} {
                        lappend missing "$port $edge $kind at $load fF"
                        lappend row missing
                        continue
                    }
                    lappend row [format %.4f [dict get $arrivals $port]]
                }
                puts $handle [join $row \t]
                incr rows
            }
        }
    }
    close $handle
    if {[llength $missing]} {
        error "view_arcs: [llength $missing] arrivals missing, first [lindex $missing 0]"
    }
    puts "view_arcs: $rows rows written to $output"
}
