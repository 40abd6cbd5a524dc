# hubli_scc shift hold of one database on its global routes: a report, not a stage
#
# STAGE_INPUT=<database> BUILD_DIR=<folder> SYNTH_NETLIST=<unused> TILE_VIEWS=<tile views>
#     openroad -no_init -no_splash -threads 4 -exit flow/hubli_scc/shift_hold_report.tcl
# reads the database and its global routes as the shift hold stage does,
# finds the registers behind the clock gates by structure, and reports the
# worst shift hold with scan_en held and with it free: over all endpoints,
# over the register data pins that only the free scan_en times, and over
# the gated registers' D and SI pins, and the five worst hold paths into
# their SI pins at the fast corner into BUILD_DIR/shift_hold_report.rpt.
# It compares the database of a shift hold stage that held scan_en with one
# that frees it.

source flow/hubli_scc/load.tcl
set ::clock_tree_built 1
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
source flow/hubli_scc/shift_scan_en.tcl

# The registers behind the clock gates, found by structure: the register
# clock pins that an ICG output reaches through buffers and inverters
proc gated_registers {} {
    set registers {}
    set gates [get_cells -filter "ref_name =~ ICG*"]
    foreach gate $gates {
        set frontier [get_pins -of_objects $gate -filter "direction == output"]
        while {[llength $frontier] > 0} {
            set next {}
            foreach pin $frontier {
                foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                    set inst [get_cells -of_objects $load]
                    set cell [get_lib_cells -of_objects $inst]
                    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                        lappend next {*}[get_pins -of_objects $inst -filter "direction == output"]
                    } elseif {[get_property $load is_register_clock]} {
                        lappend registers $inst
                    } else {
                        puts "shift hold report: FAIL [get_full_name $load] behind [get_full_name $gate] is neither a buffer nor a register clock pin"
                        exit 1
                    }
                }
            }
            set frontier $next
        }
    }
    puts [format "shift hold report: %d clock gates, %d registers behind them" [llength $gates] [llength $registers]]
    if {[llength $registers] == 0} {
        puts "shift hold report: FAIL no register behind a clock gate"
        exit 1
    }
    return $registers
}

# Worst hold of each data pin name (D, SI) over the gated registers
proc gated_hold {label registers} {
    foreach name {D SI} {
        set timed 0
        set worst INF
        set worst_pin ""
        foreach inst $registers {
            set pin [get_pins -of_objects $inst -filter "lib_pin_name == $name"]
            if {[llength $pin] != 1} { continue }
            set slack [get_property $pin slack_min]
            if {$slack eq "INF"} { continue }
            incr timed
            if {$worst eq "INF" || $slack < $worst} {
                set worst $slack
                set worst_pin [get_full_name $pin]
            }
        }
        if {$worst eq "INF"} {
            puts [format "shift hold report: %s: %s pins of the gated registers with a hold check: 0" $label $name]
        } else {
            puts [format "shift hold report: %s: %s pins of the gated registers with a hold check: %d, worst hold %.1f ps at %s" \
                      $label $name $timed $worst $worst_pin]
        }
    }
}

set gated_registers [gated_registers]
report_worst_slack -min -digits 1
gated_hold "scan_en held" $gated_registers
shift_free_scan_en "shift hold report"
gated_hold "scan_en free" $gated_registers
report_worst_slack -max -digits 1
set gated_si {}
foreach inst $gated_registers {
    lappend gated_si {*}[get_pins -of_objects $inst -filter "lib_pin_name == SI"]
}
report_checks -path_delay min -corner fast -to $gated_si -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > $build_dir/shift_hold_report.rpt
puts "shift hold report: the five worst shift hops into the gated registers in $build_dir/shift_hold_report.rpt"
