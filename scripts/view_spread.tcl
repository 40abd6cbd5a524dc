# Clock-to-output spread of the tile at one corner, against its timing view.
#
# write_timing_model gives each output one arc from clk: the latest plain
# arrival (no derate), which the top then derates early for hold and late
# for setup. This session is set up as flow/scc_tile/views.tcl sets up the
# view's own (one corner, no driving cell, the clock pin at the top's
# transition) and writes, for every output at a load of LOAD fF, the latest
# and earliest plain arrivals and the earliest derated arrival, for
# scripts/view_spread.py to set beside the view.
#
# Environment: CORNER, STAGE_INPUT (the tile's final database), BUILD_DIR
# (its final.spef), LOAD (fF), OUT (TSV).

source [file join [file dirname [info script]] .. flow scc_tile common.tcl]
set corner $::env(CORNER)
set ::clock_tree_built 1
set ::writing_views 1
read_kit $corner 0
read_db $::env(STAGE_INPUT)
read_spef $build_dir/final.spef
read_sdc constraints/scc_tile_func.sdc
source flow/scc_tile/clock_pin.tcl
set_input_transition [dict get $clock_pin_transition $corner] [get_ports clk]
set_load $::env(LOAD) [all_outputs]

# Data arrival at each output port, from the worst path of each end
proc port_arrivals {side} {
    set found {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        if {![[$end pin] is_top_level_port]} continue
        dict set found [get_full_name [$end pin]] [expr {[$end data_arrival_time] * 1e12}]
    }
    return $found
}

report_worst_slack -min
set derated_min [port_arrivals min]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set plain_min [port_arrivals min]
set plain_max [port_arrivals max]

set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
set f [open $::env(OUT) w]
puts $f "port\tplain_max_ps\tplain_min_ps\tderated_min_ps"
set missing 0
foreach port $outputs {
    set row [list $port]
    foreach table [list $plain_max $plain_min $derated_min] {
        if {[dict exists $table $port]} {
            lappend row [format %.2f [dict get $table $port]]
        } else {
            lappend row missing
            incr missing
        }
    }
    puts $f [join $row \t]
}
close $f
puts "view spread: $corner, [llength $outputs] outputs at $::env(LOAD) fF, $missing arrivals missing, written to $::env(OUT)"
