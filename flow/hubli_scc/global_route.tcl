# hubli_scc global route

source flow/hubli_scc/load.tcl
if {!$tile_timed} {
    error "the tile's Liberty views are missing from $tile_views"
}
set ::clock_tree_built 1

# Take the routes of the clock balance stage
# The balance stage routed the design and balanced the clocks on that
# estimate, and its guides are kept in the database. In run 18 a fresh
# global route here and its repair left the tiles 5 to 14 ps further before
# the top's mean at SS.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Report timing on the routed estimate
# Read the SDC now, so that its reference register is the one nearest the
# mean arrival on the routed wires.
estimate_parasitics -global_routing
read_sdc $func_sdc
set_propagated_clock [all_clocks]
puts "before repair:"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Repair with the routed wires
# The placement estimate gives every signal the average resistance of M2
# and M3, while the long spine and scan wires are routed on M4 to M7, so the
# buffers are sized again here, and holds are fixed on the same wires. The
# scan enable loses its case analysis for the slew repair, as in placement,
# since routed SE nets went over the slew limit at SS in run 13.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
set_max_fanout $max_fanout [current_design]
# Keep a slew margin for detailed routing. In run 17 this repair cleared
# 32 pins, and the routed wires put 33 others over the limit, up to 368 ps
# on the S2 spine's scan connections.
repair_design -slew_margin 15
set_case_analysis 0 [get_ports scan_en]

# Leave a margin for detailed routing, which took 40 ps of setup in run 13
# The chain_so port buffers are left to the pads below: on run 25 this
# repair sized 684 of them up to BUFx6f, BUFx3 and BUFx2 in LVT against
# the setup misses at global route, and those inputs ended 13.4 ps short of
# hold at FF at sign-off, outside the pads' ladder.
set chain_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_tile*/chain_so*]] -filter "direction==output"]]
set_dont_touch $chain_buffers
repair_timing -setup -skip_gate_cloning -setup_margin 20
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
unset_dont_touch $chain_buffers

# Pad the tiles' chain_so inputs, where the hold repair inserts nothing
source flow/hubli_scc/chain_pad.tcl
pad_all_chain_inputs "chain pad" 5

set_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
legalize
# Let the incremental route end with a little overflow
# After repair it left 22 overflows of one track in run 11, all in one
# column of cells inside the head, which has no extra iterations to clear
# them. The detailed router clears that much, and the report keeps them.
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/7_2_global_route_congestion.rpt

# Report both setup and hold
estimate_parasitics -global_routing
puts "after repair:"
report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/7_2_global_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build_dir/7_2_global_route_hold.rpt
report_check_types -max_delay -min_delay -violators -format end > $build_dir/7_2_global_route_violators.rpt

write_db $build_dir/7_2_global_route.odb
