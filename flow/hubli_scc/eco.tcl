# hubli_scc timing ECO on the routed database

source flow/hubli_scc/load.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set ::clock_tree_built 1
read_timing $func_sdc $build_dir/8_1_parasitics.spef

set hold_margin 5
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set eco_log $build_dir/8_2_eco.log
source flow/hubli_scc/eco_snapshot.tcl

# Trim each tile's delay buffers on the extracted wires
# The balance stage set the tiles on the routed estimate. On run 19's
# routed wires they came 1 to 16 ps early at SS and 4 to 16 ps late at FF
# against the mean, so a trim to the mean at both corners left the chain_so
# hold at FF 15 ps short. The two buffers next to each tile's pin take the
# drive and Vt that let every chain_so input meet setup at SS once its hold
# is padded, with the least padding (clock_slack.tcl). A swapped buffer
# keeps its place, and its nets are routed again below.
source flow/hubli_scc/clock_slack.tcl
source flow/hubli_scc/chain_pad.tcl
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set tile [$inst getName]
    lassign [trim_chain_slack $tile [delay_chain [$inst findITerm clk]]] setup hold trim_setup trim_hold
    puts [format "eco: %s chain_so setup at SS %.1f ps, hold at FF %.1f ps, trimmed to %.1f and %.1f" \
        $tile $setup $hold $trim_setup $trim_hold]
}


# Pad the chain_so inputs that the routed wires and the trim left short
# The repairs below leave the chain_so port buffers alone, since a setup
# repair with its margin would size a padded buffer back up.
pad_all_chain_inputs eco $hold_margin
set chain_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_tile*/chain_so*]] -filter "direction==output"]]
set_dont_touch $chain_buffers

# Clear the wires of the nets that kept router markers
# Their wires can reach only some of their pins, and the resizer stops on
# such a net (RSZ-0074, run 20). They are routed again below in any case.
puts "eco: wires of [clear_marked_nets $build_dir/8_route_drc.rpt] nets with router markers cleared"

# Repair slew and capacitance, then hold, then setup, on the extracted wires
# Buffer removal is left out, because its slew estimate crashed the
# resizer on run 16's routed database (signal 11 in stitchTrees). The slew
# repair stopped on run 17's routed database (RSZ-0074) and was left out
# until the marked nets' wires were cleared first; sign-off then read 5
# pins over the 320 ps limit at SS on run 20, the worst 353.5 ps on an S2
# spine flop's scan connection. The scan enable loses its case analysis for
# it, as in placement and global route. Hold in shift is repaired in the
# next stage, in a session of its own, because a second SDC read over the
# first crashed the timer (ORD-2018, run 17).
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
set_max_fanout $max_fanout [current_design]
# A stop for any other reason is reported and the ECO goes on to hold and
# setup, whose misses sign-off would count in any case.
if {[catch {repair_clearing repair_design -slew_margin 5} error]} {
    puts "eco: slew repair stopped: $error"
}
set_case_analysis 0 [get_ports scan_en]
puts "eco: after slew repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
# The setup repair keeps the cells on the input paths that the hold
# repair and the pads set (keep_port_inputs, load.tcl)
set input_cells [keep_port_inputs "eco"]
repair_clearing repair_timing -setup -skip_gate_cloning -skip_buffer_removal -setup_margin 5
release_port_inputs $input_cells
unset_dont_touch $chain_buffers
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set drc_before $build_dir/8_route_drc.rpt
set drc_after $build_dir/8_2_eco_drc.rpt
source flow/hubli_scc/eco_route.tcl

write_db $build_dir/8_2_eco.odb
puts "eco: written"
