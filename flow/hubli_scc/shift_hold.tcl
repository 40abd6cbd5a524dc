# hubli_scc hold repair in shift

source flow/hubli_scc/load.tcl
set ::clock_tree_built 1

# Take the routes of the global route stage
# A session holds one mode's constraints, because a second SDC read over
# the first crashed the timer (ORD-2018, run 17), so the shift repair runs
# here on the routes that the global route stage keeps in the database.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
puts "shift hold: before repair"
source flow/hubli_scc/shift_scan_en.tcl
set gated_pins [shift_free_scan_en "shift hold: before repair"]

# Repair hold with the shift clock on both clock ports
# scan_en is free (shift_scan_en.tcl), so that the registers behind the
# clock gates are repaired too, and every crossing between the mem_clk and
# fab_clk trees is timed as one clock.
global_route -start_incremental
# Leave the tiles' chain inputs alone
# Their hold in shift and their setup in func share one window of the tile
# clock against the top's mean. In run 18 this repair put 2,930 hold
# buffers on them, which would take the func setup at SS, and ran out of
# buffers (RSZ-0060).
set_dont_touch [get_nets -of_objects [get_pins u_tile*/chain_so*]]
set_dont_touch [get_nets {chain_so_*}]
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_dont_touch [get_nets -of_objects [get_pins u_tile*/chain_so*]]
unset_dont_touch [get_nets {chain_so_*}]
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/7_3_shift_hold_congestion.rpt

estimate_parasitics -global_routing
puts "shift hold: after repair"
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
shift_gated_hold "shift hold: after repair" $gated_pins
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build_dir/7_3_shift_hold.rpt
write_db $build_dir/7_3_shift_hold.odb
