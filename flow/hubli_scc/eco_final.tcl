# hubli_scc last timing and electrical ECO on the routed database

# Sign-off on run 22 left a few misses after the first ECO's reroute, each
# of a kind the earlier stages repair but whose reroute moved it again: two
# pins at 328 ps of slew at SS (the reroute lengthened other spine stimulus
# nets), hold at FF on the scan inputs' first pipeline flops (-12.9 ps in
# func, -14.4 ps in shift), setup at SS on four endpoints (-4.9 ps,
# u_tile7/sig_misr[4] to sig_data[4]), and router markers left by a
# bounded reroute. This stage reads the extracted wires of the first ECO
# (8_2), pads the port buffers of inputs short of hold as chain_pad.tcl
# does for chain_so, repairs slew with a wider margin, then hold and setup,
# and routes its changes and the first ECO's markers until no marker is
# left.

source flow/hubli_scc/load.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set ::clock_tree_built 1
read_timing $func_sdc $build_dir/8_5_parasitics.spef
set hold_margin 5
puts "eco final: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set eco_log $build_dir/8_5_final_eco.log
source flow/hubli_scc/eco_snapshot.tcl
source flow/hubli_scc/chain_pad.tcl

# Pad every input short of hold whose endpoint a port buffer drives
# The scan inputs run from their port through one port buffer to the first
# pipeline flop, as the chain_so inputs run to the tile, and the resizer
# inserts no hold cell on them either. Their hold in shift is about 1.5 ps
# worse than in func at FF, within the margin.
set short {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend short [get_full_name [get_property $path endpoint]]
}
set padded [lindex [pad_port_inputs $short $hold_margin] 1]
puts "eco final: [llength $short] endpoints short of hold, [llength $padded] port buffers padded"

# Leave the padded port buffers and the chain_so port buffers alone
set kept [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_tile*/chain_so*]] -filter "direction==output"]]
foreach name $padded {
    lappend kept [get_cells $name]
}
set_dont_touch $kept

# Repair slew with a margin for the reroute, then hold, then setup
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
set_max_fanout $max_fanout [current_design]
repair_clearing repair_design -slew_margin 15
set_case_analysis 0 [get_ports scan_en]
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
set_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
# The setup repair keeps the cells on the input paths that the hold
# repair and the pads set (keep_port_inputs, load.tcl)
set input_cells [keep_port_inputs "eco final"]
repair_clearing repair_timing -setup -skip_gate_cloning -skip_buffer_removal -setup_margin 5
release_port_inputs $input_cells
unset_dont_touch $kept
puts "eco final: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Route the changes and the first ECO's markers until no marker is left
set drc_before [previous_drc_report]
set drc_after $build_dir/8_5_final_eco_drc.rpt
set eco_route_unbounded 1
source flow/hubli_scc/eco_route.tcl

write_db $build_dir/8_5_final_eco.odb
puts "eco final: written"
