# hubli_scc hold ECO in shift

source flow/hubli_scc/load.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set ::clock_tree_built 1
read_timing $shift_sdc $build_dir/8_1_parasitics.spef

source flow/hubli_scc/eco_snapshot.tcl

# Repair hold with the shift clock on both clock ports
# The shift clock reaches mem_clk and fab_clk alike, so the crossings
# between the two trees are timed as one clock here (run 16: -73.6 ps at FF
# on the CTRL request synchronizer). scan_en is free (shift_scan_en.tcl),
# so that the registers behind the clock gates are repaired too.
source flow/hubli_scc/shift_scan_en.tcl
set gated_pins [shift_free_scan_en "eco shift: before repair"]
global_route -start_incremental
# Leave the tiles' chain inputs alone
# Their hold in shift and their setup in func share one window of the tile
# clock against the top's mean. In run 18 this repair put 2,930 hold
# buffers on them, which would take the func setup at SS, and ran out of
# buffers (RSZ-0060).
set_dont_touch [get_nets -of_objects [get_pins u_tile*/chain_so*]]
set_dont_touch [get_nets {chain_so_*}]
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_dont_touch [get_nets -of_objects [get_pins u_tile*/chain_so*]]
unset_dont_touch [get_nets {chain_so_*}]
puts "eco shift: after repair"
report_worst_slack -min -digits 1
shift_gated_hold "eco shift: after repair" $gated_pins

set drc_before $build_dir/8_2_eco_drc.rpt
set drc_after $build_dir/8_3_shift_drc.rpt
set eco_log $build_dir/8_3_shift.log
source flow/hubli_scc/eco_route.tcl

write_db $build_dir/8_3_shift.odb
puts "eco shift: written"
