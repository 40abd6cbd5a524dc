# hubli_scc pairs of port buffers on the chain_so inputs that one master
# cannot centre

# Not a stage of the flow: the make files of commit c34402e (top run 29)
# run it as stage 8_11; the flow now pairs in the first balance to flat
# timing (chain_balance.tcl with BALANCE_PAIRS=1, stage 8_13).

# The balance stages give each short input's port buffer one master of
# chain_pad.tcl's ladder. With SLVT on the ladder, the third balance of top
# run 26e (BALANCE_STAGE=8_10) left six inputs short in the flow's view
# (-0.55 ps of setup at SS, -0.46 ps of hold at FF at worst) whose window
# is open: the masters' delays at FF lie a few ps apart (HB2xp67 at about
# 17 ps and HB3xp67 at about 23 ps in SLVT), so no master lands in it.
#
# This stage gives such an input a second buffer of the ladder between
# its port and its port buffer, and takes the pair of masters that centres
# it between hold at FF with pair_margin and setup at SS, or takes the new
# buffer out again where no pair scores 0.2 ps better than the one master.
# The new buffer starts at its port buffer's place, and the legalizer puts
# it beside it. The pair is chosen on the wires of the stage before: the
# port's net keeps no wire in the timer once a pin on it changes (a trial
# on run 26d's u_tile3/chain_so[7] read 0.45 fF on it, the new buffer's pin
# alone, where the routed net had read 0.72 fF with the port buffer's), so
# the choice carries the same margin as the last balance, and the changed
# nets are routed without a pass bound.

source flow/hubli_scc/load.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set ::clock_tree_built 1
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/8_11_parasitics.spef
}
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set pair_margin 0.6
puts "chain pair: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set eco_log $build_dir/8_11_chain_pair.log
source flow/hubli_scc/eco_snapshot.tcl
source flow/hubli_scc/chain_pad.tcl

global_route -start_incremental
set short [short_endpoints $pair_margin]
lassign [pair_inputs $short $pair_margin "chain pair"] single paired left
puts "chain pair: [llength $short] short endpoints, $single met by one master, $paired pairs, [llength $left] left short"
puts "chain pair: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A trial (PAIR_TRIAL=1) stops here, before any wire changes
if {[info exists ::env(PAIR_TRIAL)] && $::env(PAIR_TRIAL)} {
    puts "chain pair: trial, nothing written"
    exit
}

# Route the changed nets without a pass bound
set drc_before [previous_drc_report]
set drc_after $build_dir/8_11_chain_pair_drc.rpt
set eco_route_unbounded 1
source flow/hubli_scc/eco_route.tcl

write_db $build_dir/8_11_chain_pair.odb
puts "chain pair: written"
