# hubli_scc: last setup ECO on the paths that leave the tiles, on the routed database

# The top's SDCs derate each tile instance late by 1.094
# (constraints/hubli_scc_tile_derate.sdc), so that a tile output arrives as
# late as flat timing of the tile's cells puts it. The longest of those
# paths cross the die: a far tile's sig_misr word runs the length of the
# spine and its signature chain to the snapshot registers of u_cdc in the
# head (sig_data), and the chain_si outputs end at the die edge with the
# port's output delay. The balances after the route (8_13, 8_14) change only
# the chain_so port buffers and leave these paths as the ECOs before them
# left them.
#
# This stage reads the balanced database's extracted wires and the SDC as
# sign-off reads them (read_timing, load.tcl) and, with the chain_so nets
# and every cell between an input port and the cell that it serves kept as
# the stages before left them:
#  1. repairs setup at SS to output_setup_margin;
#  2. delays the clock of a register that is still short on a path from a
#     tile, where its own paths leave room (useful skew): the short
#     registers of one clock net get a clock delay buffer in front of their
#     clock pins, as long as their setup at SS gains, the paths that they
#     launch keep the margin, and their hold at FF on D and SI (scan_en
#     free, as in shift) keeps output_hold_margin. The snapshot registers
#     launch only into the fabric clock, which the SDC bounds by a maximum
#     delay without clock latency, so a later clock costs them no setup;
#  3. repairs hold at FF to output_hold_margin, with scan_en free;
# and routes the changes until no router marker is left.
#
# OUTPUT_TRIAL=1 reports what the repair and the clock delays would give
# and writes nothing.

source flow/hubli_scc/load.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set ::clock_tree_built 1
set spef $build_dir/8_15_parasitics.spef
if {[info exists ::env(OUTPUT_SPEF)]} {
    set spef $::env(OUTPUT_SPEF)
}
# A trial on an unrouted database (OUTPUT_SPEF=placement) takes placement
# estimates of the wires
if {$spef eq "placement"} {
    estimate_parasitics -placement
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
} else {
    read_timing $func_sdc $spef
}
report_port_reference "output eco"
source flow/hubli_scc/capture_delay.tcl
set output_setup_margin 3.0
set output_hold_margin 2.0
set trial [expr {[info exists ::env(OUTPUT_TRIAL)] && $::env(OUTPUT_TRIAL)}]

proc report_state {label} {
    global output_setup_margin
    puts "output eco: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    set short [short_of_setup 0.0]
    set from_tiles 0
    foreach entry $short {
        if {[string match u_tile* [lindex $entry 1]]} {
            incr from_tiles
        }
    }
    puts "output eco: $label, [llength $short] endpoints short of setup at SS, $from_tiles of them on paths from a tile"
    foreach entry [lrange [lsort -real -index 2 $short] 0 9] {
        puts [format "output eco:   %8.1f ps  %s from %s" [lindex $entry 2] [lindex $entry 0] [lindex $entry 1]]
    }
}
report_state "before"

set eco_log $build_dir/8_15_tile_outputs.log
if {[info exists ::env(OUTPUT_LOG)]} {
    set eco_log $::env(OUTPUT_LOG)
}
source flow/hubli_scc/eco_snapshot.tcl

# Keep the chain_so nets and port buffers, and every cell between an input
# port and the cell that it serves (keep_port_inputs, load.tcl), as the
# stages before left them
set chain_nets [concat [get_nets -of_objects [get_pins u_tile*/chain_so*]] [get_nets {chain_so_*}]]
set kept [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_tile*/chain_so*]] -filter "direction==output"]]
set_dont_touch $kept
set_dont_touch $chain_nets
set input_cells [keep_port_inputs "output eco"]

# 1. Setup repair
global_route -start_incremental
repair_clearing repair_timing -setup -skip_gate_cloning -skip_buffer_removal -setup_margin $output_setup_margin
report_state "after the setup repair"

# 2. Clock delay in front of the capture registers still short
set delayed [delay_tile_captures "output eco" $output_setup_margin $output_hold_margin]
report_state "after the clock delays"

# 3. Hold repair at FF with scan_en free
# Sign-off times hold at FF in func, with scan_en held at 0, and in shift,
# with it held at 1; with it free the repair times the data and the scan
# inputs of every register at once.
proc report_hold_free {label} {
    unset_case_analysis [get_ports scan_en]
    puts "output eco: $label, hold at FF with scan_en free"
    report_worst_slack -min -digits 1
    set_case_analysis 0 [get_ports scan_en]
}
report_hold_free "before the hold repair"
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $output_hold_margin -max_buffer_percent 1
set_case_analysis 0 [get_ports scan_en]
set_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
report_hold_free "after the hold repair"
unset_dont_touch $kept
unset_dont_touch $chain_nets
release_port_inputs $input_cells
report_state "after the hold repair"
if {$trial} {
    report_checks -path_delay max -corner slow -group_path_count 3 -format end -digits 1
    report_checks -path_delay min -corner fast -group_path_count 3 -format end -digits 1
    puts "output eco: trial, nothing written"
    exit
}

# Route the changes until no marker is left
set drc_before [previous_drc_report]
set drc_after $build_dir/8_15_tile_outputs_drc.rpt
set eco_route_unbounded 1
source flow/hubli_scc/eco_route.tcl

write_db $build_dir/8_15_tile_outputs.odb
puts "output eco: written"
