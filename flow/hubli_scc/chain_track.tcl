# hubli_scc: tile clock branches that track the corners, on the routed database

# The chain_so inputs' window is set by how the tile clock pin moves
# against the top's own registers from SS to FF. On top run 26's final
# database (u_tile6/chain_so[479]) the SDC's reference register, under a
# clock gate and a loaded leaf, is reached at 742.8 ps at SS and 363.9 ps at
# FF (2.04 times), and the tile's clock pin at 465.8 and 310.0 ps (1.50
# times): the branch to the pin is long wires and BUFx12f delay buffers in
# RVT, whose delay grows less from FF to SS than the top's leaves do, and
# the tile's own insertion behind the pin grows more. The window sum,
# setup at SS plus hold at FF, falls by each ps of SS delay that the branch
# lacks for its FF delay; the pads and the ECO's trim can only share out
# what is left (a few ps on the worst inputs of run 26).
#
# The kit's buffers differ in that growth at the loads of a delay chain
# (NLDM tables at 20 ps input transition at SS, 10 ps at FF, 1 fF): BUFx12f
# 1.99 times in RVT and 1.83 in LVT, BUFx2 2.08 in RVT, HB1xp67 to HB4xp67
# 2.08 to 2.16 in RVT and more with load. This stage gives each cell of a
# tile's delay chain (clock_delay_*, between the leaf and the tile pin) the
# master that raises the tile's worst input and output the most, where an
# input behind a port buffer of the pads' ladder counts by the value that
# its pad can centre it at: (setup + pad_ss_ff * hold) / (1 + pad_ss_ff)
# for an input whose pad can still move towards it, else the smaller of
# its two slacks. A master no wider than the cell's own keeps its place;
# the tile pin stays within tile_clock_slew_limit at SS and every chain net
# within track_slew_limit. The pads are then centred again (chain_pad.tcl),
# slew is repaired, then hold where no pad reaches, and the changes are
# routed without a pass bound.
#
# Before the trim, the registers short on a path from a tile get a clock
# delay buffer where their own paths leave room (capture_delay.tcl), so that
# such a path no longer holds the tile's clock early.
#
# TRACK_TRIAL=1 reports what the trim and the pads would give and writes
# nothing.

source flow/hubli_scc/load.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set ::clock_tree_built 1
read_timing $func_sdc $build_dir/8_7_parasitics.spef
set hold_margin 2
set pad_ss_ff 2.1
set track_slew_limit 60.0
set trial [expr {[info exists ::env(TRACK_TRIAL)] && $::env(TRACK_TRIAL)}]
puts "chain track: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set eco_log $build_dir/8_7_chain_track.log
source flow/hubli_scc/eco_snapshot.tcl
source flow/hubli_scc/clock_slack.tcl
source flow/hubli_scc/chain_pad.tcl

set track_masters {}
foreach size {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach vt {R L} {
        set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
        if {$master eq "NULL"} {
            error "chain track: no master ${size}_ASAP7_75t_$vt"
        }
        lappend track_masters $master
    }
}
# The ladder's ends by delay, named: the ladder lists each drive in LVT,
# RVT and SLVT, so its first and last masters are not its fastest and
# slowest (on top run 28 the first, BUFx6f in LVT, let this stage count
# inputs already on BUFx6f in SLVT as if a pad could still centre them)
set fastest_pad [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set slowest_pad [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
foreach pad [list $fastest_pad $slowest_pad] {
    if {$pad eq "NULL" || $pad ni $pad_ladder} {
        error "chain track: the fastest or slowest pad is not on the ladder"
    }
}
puts "chain track: fastest pad [$fastest_pad getName], slowest pad [$slowest_pad getName]"

# The tile's pins by direction, and whether a port buffer pads an input
proc tile_pins {tile} {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $tile/*] {
        set name [get_full_name $pin]
        if {$name eq "$tile/clk"} continue
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            lappend inputs $pin
        } elseif {$direction eq "output"} {
            lappend outputs $pin
        }
    }
    return [list $inputs $outputs]
}

# The worst value of a tile: its inputs as above, and the paths that its
# outputs start, by their smaller slack
proc tile_value {tile inputs outputs} {
    global pad_ss_ff hold_margin fastest_pad slowest_pad
    set setups {}
    foreach path [find_timing_paths -path_delay max -corner slow -to $inputs -group_path_count 100000 -endpoint_path_count 1] {
        dict set setups [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set worst 1e30
    set worst_setup 1e30
    set worst_hold 1e30
    foreach path [find_timing_paths -path_delay min -corner fast -to $inputs -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set hold [expr {[get_property $path slack] - $hold_margin}]
        set worst_hold [expr {min($worst_hold, $hold)}]
        if {![dict exists $setups $name]} {
            set worst [expr {min($worst, $hold)}]
            continue
        }
        set setup [dict get $setups $name]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set value [expr {min($setup, $hold)}]
        set buffer [ladder_driver $name]
        if {$buffer ne "NULL" && [port_fed $buffer]} {
            set master [$buffer getMaster]
            if {($setup < $hold && $master ne $fastest_pad) || ($hold < $setup && $master ne $slowest_pad)} {
                set value [expr {($setup + $pad_ss_ff * $hold) / (1.0 + $pad_ss_ff)}]
            }
        }
        set worst [expr {min($worst, $value)}]
    }
    foreach {delay corner} {max slow min fast} {
        foreach path [find_timing_paths -path_delay $delay -corner $corner -through $outputs -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$delay eq "min"} {
                set slack [expr {$slack - $hold_margin}]
            }
            set worst [expr {min($worst, $slack)}]
        }
    }
    return [list $worst $worst_setup $worst_hold]
}

# The largest transition on a chain's nets at SS
proc chain_slew {chain clock_pin} {
    set slew [pin_slew $clock_pin]
    foreach delay $chain {
        set name [string map [list "\\" ""] [$delay getName]]/A
        set slew [expr {max($slew, [get_property [get_pins $name] slew_max])}]
    }
    return $slew
}

# Delay the capture clock of the registers short on a path from a tile
# The trim below raises the worse of a tile's inputs and of the paths that
# its outputs start, so one long path out of a tile holds the tile's clock
# early and leaves its chain_so inputs short: on top run 31 the trim ended
# u_tile7 with -16.7 ps of chain_so setup and +3.6 ps of hold to spare,
# level with its sig_misr[0] path into sig_data[0] (-16.6 ps in sign-off).
# A clock delay buffer in front of such a register, where its own paths
# leave room (capture_delay.tcl), mends that path first, so that the trim
# can serve the tile's inputs. The incremental global route starts here,
# so that it routes the buffers' nets with the rest.
set capture_margin 3.0
global_route -start_incremental
source flow/hubli_scc/capture_delay.tcl
delay_tile_captures "chain track" $capture_margin $hold_margin
puts "chain track: after the clock delays"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set changed_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set tile [$inst getName]
    set clock_pin [$inst findITerm clk]
    set chain [delay_chain $clock_pin]
    lassign [tile_pins $tile] inputs outputs
    set start [clock seconds]
    lassign [tile_value $tile $inputs $outputs] value setup hold
    set first [list $value $setup $hold]
    set masters_before [lmap delay $chain {[$delay getMaster] getName}]
    set evaluations 0
    for {set round 0} {$round < 2} {incr round} {
        set improved 0
        foreach delay $chain {
            set best [$delay getMaster]
            set width [$best getWidth]
            foreach master $track_masters {
                if {[$master getWidth] > $width || $master eq $best} continue
                set previous [$delay getMaster]
                $delay swapMaster $master
                if {[pin_slew $clock_pin] > $tile_clock_slew_limit || [chain_slew $chain $clock_pin] > $track_slew_limit} {
                    $delay swapMaster $previous
                    continue
                }
                lassign [tile_value $tile $inputs $outputs] trial_value trial_setup trial_hold
                incr evaluations
                if {$trial_value > $value + 0.2} {
                    set best $master
                    set value $trial_value
                    set setup $trial_setup
                    set hold $trial_hold
                    set improved 1
                }
                $delay swapMaster $previous
            }
            $delay swapMaster $best
        }
        if {!$improved} break
    }
    set masters_after [lmap delay $chain {[$delay getMaster] getName}]
    # (the loop variable must not be "before", which holds eco_snapshot.tcl's
    # netlist snapshot for the reroute)
    foreach delay $chain master_before $masters_before {
        if {[[$delay getMaster] getName] ne $master_before} {
            lappend changed_cells [$delay getName]
        }
    }
    puts [format "chain track: %s value %.1f (setup %.1f, hold %.1f) to %.1f (setup %.1f, hold %.1f), %d evaluations in %d s" \
        $tile {*}$first $value $setup $hold $evaluations [expr {[clock seconds] - $start}]]
    puts "chain track: $tile chain [join $masters_before { }] -> [join $masters_after { }]"
}
puts "chain track: [llength $changed_cells] delay buffers changed"
puts "chain track: after the trim"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Centre the pads of the inputs left short
set short [short_endpoints $hold_margin]
lassign [pad_port_inputs $short $hold_margin] considered padded met
puts "chain track: [llength $short] short endpoints, $considered driven by a port buffer, [llength $padded] buffers changed, $met met both"
puts "chain track: after the pads"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew, then the hold that the pads cannot reach, with the chain_so
# port buffers and the pads kept, in the last ECO stage's order: the hold
# repair first left the slew repair without a global route for
# u_cdc.sig_ack_sync's QN net (RSZ-0074 on the second start of run 26c,
# and in a trial on its database with 54 pads; slew first passes). On run
# 26 scan_in[57] kept -5.8 ps at FF behind a port buffer between a BUFx4
# and a hold cell, with several hundred ps of setup at SS.
set kept [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_tile*/chain_so*]] -filter "direction==output"]]
foreach name $padded {
    lappend kept [get_cells $name]
}
set_dont_touch $kept
unset_case_analysis [get_ports scan_en]
set_max_fanout $max_fanout [current_design]
repair_clearing repair_design -slew_margin 15
set_case_analysis 0 [get_ports scan_en]
puts "chain track: after slew repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
set_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_dont_touch $kept
puts "chain track: after the hold repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
if {$trial} {
    report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
    report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
    puts "chain track: trial, nothing written"
    exit
}

# Route the changes without a pass bound
set drc_before [previous_drc_report]
set drc_after $build_dir/8_7_chain_track_drc.rpt
set eco_route_unbounded 1
source flow/hubli_scc/eco_route.tcl

write_db $build_dir/8_7_chain_track.odb
puts "chain track: written"
