# hubli_scc pairs of port buffers on the chain_so inputs that one master
# cannot centre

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

# The first buffer's masters: the faster Vts, whose delay grows least from
# FF to SS (chain_pad.tcl)
set pair_first {}
foreach master $pad_ladder {
    if {[string match *_ASAP7_75t_R [$master getName]]} continue
    lappend pair_first $master
}

# Score of one endpoint's pins: the smaller of setup and hold beyond the
# margin, as pad_buffer scores it
proc pair_score {pins margin} {
    lassign [pin_slacks $pins] setup hold
    return [list [expr {min($hold - $margin, $setup)}] $setup $hold]
}

# Put a new buffer between a port and its port buffer, and return it
proc pair_insert {pad index} {
    set block [ord::get_db_block]
    set port_net [[$pad findITerm A] getNet]
    set first [odb::dbInst_create $block [lindex $::pair_first 0] chain_pair_$index]
    $first setLocation {*}[$pad getLocation]
    $first setPlacementStatus PLACED
    set between [odb::dbNet_create $block chain_pair_net_$index]
    [$pad findITerm A] disconnect
    [$first findITerm A] connect $port_net
    [$first findITerm Y] connect $between
    [$pad findITerm A] connect $between
    return $first
}

# Take a new buffer out again
proc pair_remove {pad first} {
    set port_net [[$first findITerm A] getNet]
    set between [[$first findITerm Y] getNet]
    [$pad findITerm A] disconnect
    [$first findITerm A] disconnect
    [$first findITerm Y] disconnect
    odb::dbInst_destroy $first
    odb::dbNet_destroy $between
    [$pad findITerm A] connect $port_net
}

global_route -start_incremental
set short [short_endpoints $pair_margin]
set block [ord::get_db_block]
set index 0
set paired 0
set single 0
set left {}
foreach name $short {
    set pad [ladder_driver $name]
    if {$pad eq "NULL" || [llength [[[$pad findITerm A] getNet] getBTerms]] == 0} {
        lappend left $name
        continue
    }
    set pins [net_endpoints $name]
    # One master first, on the ladder as the balance stages use it
    lassign [pad_buffer $pad $pins $pair_margin] swapped ok
    if {$ok} {
        incr single
        puts "chain pair: $name met by [[$pad getMaster] getName] alone"
        continue
    }
    lassign [pair_score $pins $pair_margin] single_score
    set single_master [$pad getMaster]
    set first [pair_insert $pad [incr index]]
    set best {}
    set best_score $single_score
    foreach first_master $::pair_first {
        $first swapMaster $first_master
        foreach pad_master $pad_ladder {
            $pad swapMaster $pad_master
            lassign [pair_score $pins $pair_margin] score setup hold
            if {$score > $best_score} {
                set best [list $first_master $pad_master $setup $hold]
                set best_score $score
            }
        }
    }
    if {[llength $best] && $best_score > $single_score + 0.2} {
        lassign $best first_master pad_master setup hold
        $first swapMaster $first_master
        $pad swapMaster $pad_master
        incr paired
        puts [format "chain pair: %s by %s and %s, setup %.2f ps, hold %.2f ps (one master: %.2f)" \
                  $name [$first_master getName] [$pad_master getName] $setup $hold $single_score]
        if {$best_score < 0} {
            lappend left $name
        }
    } else {
        pair_remove $pad $first
        $pad swapMaster $single_master
        puts [format "chain pair: %s left with %s (best pair %.2f, one master %.2f)" \
                  $name [$single_master getName] $best_score $single_score]
        lappend left $name
    }
}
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
