# hubli_scc balance of the port-buffered inputs on the routed database

# On top run 25, built on the tile views with derates, sign-off left 444
# chain_so inputs short of setup at SS and 693 short of hold at FF, and no
# input short of both: every setup-short input had 5.1 ps or more of hold,
# every hold-short input 10.6 ps or more of setup. The hold-short inputs'
# port buffers were BUFx6f, BUFx3 and BUFx2 in LVT (684 of 693): the setup
# repair at global route had sized them up and swapped their Vt, and the
# pads of chain_pad.tcl and eco_final.tcl skip a buffer whose master is not
# on their ladder. The setup-short inputs carried HB2xp67 pads (412 of
# 444), chosen while their tile's clock stood elsewhere.
#
# This stage gives each short input's port buffer the master of
# chain_pad.tcl's ladder that centres it between hold at FF with
# balance_margin and setup at SS (pad_buffer), and routes the changed
# buffers' nets again. It changes no other cell. On run 25b it took the
# first master from BUFx6f in LVT down to HB2xp67 that met both, from a
# ladder of its own.

# The flow runs it twice after the chain track stage (mk/hubli_scc.mk), as
# stages 8_13 and 8_14, each on its own extraction of the wires before it
# and with flat timing's slacks (BALANCE_FLAT), to a hold margin of 0.6 ps
# (BALANCE_MARGIN): on top run 26d's final database this flow's view read
# hold at FF within 0.3 ps of sign-off in both modes. Stage 8_13 also pairs
# the port buffers of the inputs that one master leaves short
# (BALANCE_PAIRS); a paired input's port buffer is scored first and the
# buffer before it next (pad_port_inputs). Stage 8_14 balances once more on
# 8_13's route, since the pairs are chosen on the wires before it.
set balance_stage 8_6
if {[info exists ::env(BALANCE_STAGE)]} {
    set balance_stage $::env(BALANCE_STAGE)
}
set balance_margin 2
if {[info exists ::env(BALANCE_MARGIN)]} {
    set balance_margin $::env(BALANCE_MARGIN)
}

source flow/hubli_scc/load.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set ::clock_tree_built 1
read_timing $func_sdc $build_dir/${balance_stage}_parasitics.spef
puts "chain balance: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set eco_log $build_dir/${balance_stage}_chain_balance.log
source flow/hubli_scc/eco_snapshot.tcl
source flow/hubli_scc/chain_pad.tcl

# Flat timing's slacks, where the stage is given them (BALANCE_FLAT: the
# prefix of scripts/flat_gaps.tcl's tables), so that the pads meet flat
# timing and this view both, flat timing with BALANCE_FLAT_MARGIN
if {[info exists ::env(BALANCE_FLAT)]} {
    set flat $::env(BALANCE_FLAT)
    lassign [flat_pad_offsets ${flat}func_SS_max.tsv [list ${flat}func_FF_min.tsv ${flat}shift_FF_min.tsv] \
                 $::env(BALANCE_FLAT_MARGIN) $build_dir/${balance_stage}_flat_gaps.tsv] \
        setup_low setup_high hold_low hold_high
    puts [format "chain balance: flat gaps at %d pins, setup %.2f to %.2f ps, hold %.2f to %.2f ps, flat margin %s ps" \
              [dict size $pad_offsets] $setup_low $setup_high $hold_low $hold_high $flat_margin]
}

# Endpoints short of hold at FF or of setup at SS
global_route -start_incremental
set short [short_endpoints $balance_margin]
lassign [pad_port_inputs $short $balance_margin] considered changed met
puts "chain balance: [llength $short] short endpoints, $considered driven by a port buffer, [llength $changed] buffers changed, $met met both"
# Pairs for the endpoints that one master leaves short (BALANCE_PAIRS=1),
# as chain_pair.tcl gives them, on the same route
if {[info exists ::env(BALANCE_PAIRS)] && $::env(BALANCE_PAIRS)} {
    set left [short_endpoints $balance_margin]
    lassign [pair_inputs $left $balance_margin "chain balance pair"] single paired pair_left
    puts "chain balance: [llength $left] endpoints for pairs, $single met by one master, $paired pairs, [llength $pair_left] left short"
}
set left [short_endpoints $balance_margin]
puts "chain balance: [llength $left] endpoints still short[expr {[llength $left] ? ", e.g. [lrange $left 0 4]" : ""}]"
if {[dict size $pad_offsets]} {
    # Short in this view alone, without flat timing's needs
    set offsets $pad_offsets
    set pad_offsets [dict create]
    set view_left [short_endpoints $balance_margin]
    set pad_offsets $offsets
    puts "chain balance: [llength $view_left] of them short in this view alone[expr {[llength $view_left] ? ", e.g. [lrange $view_left 0 4]" : ""}]"
}
puts "chain balance: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Route the changed buffers' nets without a pass bound
set drc_before [previous_drc_report]
set drc_after $build_dir/${balance_stage}_chain_balance_drc.rpt
set eco_route_unbounded 1
source flow/hubli_scc/eco_route.tcl

write_db $build_dir/${balance_stage}_chain_balance.odb
puts "chain balance: written"
