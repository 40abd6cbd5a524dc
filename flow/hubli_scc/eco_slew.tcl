# hubli_scc slew and capacitance repair on the ECO's rerouted wires

# Not a stage of the flow: the make files of commit c34402e (top run 29)
# run it as stages 8_4 and 8_8; the flow now goes from the first ECO to
# the last (eco_final.tcl), which repairs slew itself (mk/hubli_scc.mk).

# The timing ECO routes the nets of its new cells and of their neighbours
# again, and a long net routed again can come out longer. On run 21 three
# S2 spine stimulus nets grew by 11 to 26% in that reroute (tile_stim_data
# [156] from 16.5 to 20.8 fF), and sign-off read six pins over the 320 ps
# limit at SS that the ECO had left below it. This stage reads the wires
# extracted after the ECO, repairs slew and capacitance on them as the ECO
# does, and routes the changes again, with the nets of any router marker
# that the ECO left. With neither it writes the database as it came.
#
# The same script is the last stage after the chain track stage
# (SLEW_STAGE=8_8): that stage's reroute can lengthen a long net as the
# ECO's did (top run 26: 354.3 ps at SS on u_stim_split's
# spine_data_inverted[14] after the chain balance stage's reroute, with no
# slew repair after it). There it routes without a pass bound.
set slew_stage 8_4
if {[info exists ::env(SLEW_STAGE)]} {
    set slew_stage $::env(SLEW_STAGE)
}

source flow/hubli_scc/load.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set ::clock_tree_built 1
# Read the wires for each corner by name
# Read once without a corner, they gave the FF corner delays about 3% short:
# -10.7 ps of hold at FF on u_tile2/chain_so[292] on top run 21's final
# database, against -4.6 ps in a session that holds the FF corner alone and
# -4.1 ps in sign-off. Read for each corner, they give -4.1 ps.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${slew_stage}_parasitics.spef
}
read_sdc $func_sdc
set_propagated_clock [all_clocks]
puts "eco slew: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $build_dir/${slew_stage}_slew_before.rpt

set eco_log $build_dir/${slew_stage}_slew.log
source flow/hubli_scc/eco_snapshot.tcl

# The scan enable loses its case analysis here, as in the ECO
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
set_max_fanout $max_fanout [current_design]
repair_clearing repair_design -slew_margin 5
set_case_analysis 0 [get_ports scan_en]
puts "eco slew: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Route the changes, if any
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
        incr changed
    }
}
set report [open $::env(ECO_DRC)]
set markers [regexp -all {violation type:} [read $report]]
close $report
puts "eco slew: $changed new or resized cells, $markers router markers left by the ECO"
if {$changed > 0 || $markers > 0} {
    set drc_before $::env(ECO_DRC)
    set drc_after $build_dir/${slew_stage}_slew_drc.rpt
    set eco_route_unbounded [expr {$slew_stage ne "8_4"}]
    source flow/hubli_scc/eco_route.tcl
} else {
    global_route -end_incremental -allow_congestion
    if {$slew_stage ne "8_4"} {
        file copy -force $::env(ECO_DRC) $build_dir/${slew_stage}_slew_drc.rpt
    }
}

write_db $build_dir/${slew_stage}_slew.odb
puts "eco slew: written"
