# hubli_scc: last setup ECO on the paths that leave the tiles, on the routed database

# The top's SDCs derate each tile instance late by 1.094
# (constraints/hubli_scc_tile_derate.sdc), so that a tile output arrives as
# late as flat timing of the tile's cells puts it. The longest of those
# paths cross the die: a far tile's sig_misr word runs the length of the
# spine and its signature chain to the snapshot registers of u_cdc in the
# head (sig_data), and the chain_si outputs end at the die edge with the
# port's output delay. The balances after the route (8_13, 8_14) change only
# the chain_so port buffers and leave these paths as the ECOs before them
# left them.
#
# This stage reads the balanced database's extracted wires and the SDC as
# sign-off reads them (read_timing, load.tcl) and, with the chain_so nets
# and every cell between an input port and the cell that it serves kept as
# the stages before left them:
#  1. repairs setup at SS to output_setup_margin;
#  2. delays the clock of a register that is still short on a path from a
#     tile, where its own paths leave room (useful skew): the short
#     registers of one clock net get a clock delay buffer in front of their
#     clock pins, as long as their setup at SS gains, the paths that they
#     launch keep the margin, and their hold at FF on D and SI (scan_en
#     free, as in shift) keeps output_hold_margin. The snapshot registers
#     launch only into the fabric clock, which the SDC bounds by a maximum
#     delay without clock latency, so a later clock costs them no setup;
#  3. repairs hold at FF to output_hold_margin, with scan_en free;
# and routes the changes until no router marker is left.
#
# OUTPUT_TRIAL=1 reports what the repair and the clock delays would give
# and writes nothing.

source flow/hubli_scc/load.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set ::clock_tree_built 1
set spef $build_dir/8_15_parasitics.spef
if {[info exists ::env(OUTPUT_SPEF)]} {
    set spef $::env(OUTPUT_SPEF)
}
# A trial on an unrouted database (OUTPUT_SPEF=placement) takes placement
# estimates of the wires
if {$spef eq "placement"} {
    estimate_parasitics -placement
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
} else {
    read_timing $func_sdc $spef
}
report_port_reference "output eco"
set output_setup_margin 3.0
set output_hold_margin 2.0
set trial [expr {[info exists ::env(OUTPUT_TRIAL)] && $::env(OUTPUT_TRIAL)}]

# The endpoints short of setup at SS, with the start of their worst path
proc short_of_setup {margin} {
    set short {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend short [list [get_full_name [get_property $path endpoint]] \
                           [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    }
    return $short
}
proc report_state {label} {
    global output_setup_margin
    puts "output eco: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    set short [short_of_setup 0.0]
    set from_tiles 0
    foreach entry $short {
        if {[string match u_tile* [lindex $entry 1]]} {
            incr from_tiles
        }
    }
    puts "output eco: $label, [llength $short] endpoints short of setup at SS, $from_tiles of them on paths from a tile"
    foreach entry [lrange [lsort -real -index 2 $short] 0 9] {
        puts [format "output eco:   %8.1f ps  %s from %s" [lindex $entry 2] [lindex $entry 0] [lindex $entry 1]]
    }
}
report_state "before"

set eco_log $build_dir/8_15_tile_outputs.log
if {[info exists ::env(OUTPUT_LOG)]} {
    set eco_log $::env(OUTPUT_LOG)
}
source flow/hubli_scc/eco_snapshot.tcl

# Keep the chain_so nets and port buffers, and every cell between an input
# port and the cell that it serves (keep_port_inputs, load.tcl), as the
# stages before left them
set chain_nets [concat [get_nets -of_objects [get_pins u_tile*/chain_so*]] [get_nets {chain_so_*}]]
set kept [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_tile*/chain_so*]] -filter "direction==output"]]
set_dont_touch $kept
set_dont_touch $chain_nets
set input_cells [keep_port_inputs "output eco"]

# 1. Setup repair
global_route -start_incremental
repair_clearing repair_timing -setup -skip_gate_cloning -skip_buffer_removal -setup_margin $output_setup_margin
report_state "after the setup repair"

# 2. Clock delay in front of the capture registers still short
# Worst slack over paths, in ps, or 1e9 where none is timed
proc worst_slack_ps {delay corner args} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $delay -corner $corner {*}$args \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
# The group's worst setup at SS into its registers and from them
proc group_setup {insts} {
    set into [worst_slack_ps max slow -to [get_pins -quiet [lmap inst $insts {string cat $inst /D}]]]
    set from [worst_slack_ps max slow -from [get_pins -quiet [lmap inst $insts {string cat $inst /CLK}]]]
    return [list $into $from]
}
# The group's worst hold at FF on the registers' D and SI pins, with
# scan_en free as in shift
proc group_hold {insts} {
    set pins [get_pins -quiet [concat [lmap inst $insts {string cat $inst /D}] [lmap inst $insts {string cat $inst /SI}]]]
    unset_case_analysis [get_ports scan_en]
    set hold [worst_slack_ps min fast -to $pins]
    set_case_analysis 0 [get_ports scan_en]
    return $hold
}

set block [ord::get_db_block]
set capture_masters {}
foreach name {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "output eco: no master $name"
    }
    lappend capture_masters $master
}
set capture_count 0
foreach inst [$block getInsts] {
    if {[regexp {^capture_delay_(\d+)$} [$inst getName] -> index]} {
        set capture_count [expr {max($capture_count, $index)}]
    }
}
# Put one buffer in front of the given clock pins, between them and their net
proc capture_delay {iterms master} {
    global block capture_count
    set source [[lindex $iterms 0] getNet]
    set index [incr capture_count]
    set buffer [odb::dbInst_create $block $master capture_delay_$index]
    set driven [odb::dbNet_create $block capture_delayed_$index]
    $driven setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
        $iterm disconnect
        $iterm connect $driven
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $driven
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}
# Take the last buffer out again, its pins back on its input net
proc remove_capture_delay {buffer} {
    set source [[$buffer findITerm A] getNet]
    set driven [[$buffer findITerm Y] getNet]
    foreach iterm [$driven getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $source
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $driven
}

# An instance by the name that the timer gives it
proc odb_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        return $inst
    }
    set plain [string map [list "\\" ""] $name]
    foreach candidate [$block getInsts] {
        if {[string map [list "\\" ""] [$candidate getName]] eq $plain} {
            return $candidate
        }
    }
    return NULL
}

# Group the short register endpoints by the net at their clock pin
set groups {}
set skipped 0
foreach entry [short_of_setup $output_setup_margin] {
    lassign $entry endpoint startpoint slack
    if {![string match u_tile* $startpoint] || ![regexp {^(.+)/D$} $endpoint -> inst_name] || [string match u_tile* $endpoint]} {
        incr skipped
        continue
    }
    set inst [odb_inst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        incr skipped
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend groups [$clock_net getName] $inst_name
}
puts "output eco: [dict size $groups] clock nets with short capture registers of a tile's paths, $skipped short endpoints of other paths or not at a register D pin"

set delayed 0
dict for {net_name insts} $groups {
    set insts [lsort -unique $insts]
    set iterms [lmap inst $insts {[odb_inst $inst] findITerm CLK}]
    lassign [group_setup $insts] into from
    set hold [group_hold $insts]
    puts [format "output eco: %s, %d registers: setup into %.1f, from %.1f, hold %.1f ps" $net_name [llength $insts] $into $from $hold]
    set buffers {}
    # Add buffers, the weakest first, while the group is short and every
    # bound holds; a buffer that breaks a bound is taken out again and the
    # next master tried
    for {set step 0} {$step < 3 && $into < $output_setup_margin} {incr step} {
        set placed 0
        foreach master $capture_masters {
            set buffer [capture_delay $iterms $master]
            lassign [group_setup $insts] trial_into trial_from
            set trial_hold [group_hold $insts]
            if {$trial_into > $into + 0.5 && $trial_from >= min($from, $output_setup_margin) \
                    && $trial_hold >= min($hold, $output_hold_margin)} {
                puts [format "output eco:   %s %s: setup into %.1f, from %.1f, hold %.1f ps" \
                          [$buffer getName] [$master getName] $trial_into $trial_from $trial_hold]
                lappend buffers $buffer
                set iterms [list [$buffer findITerm A]]
                lassign [list $trial_into $trial_from $trial_hold] into from hold
                set placed 1
                break
            }
            remove_capture_delay $buffer
        }
        if {!$placed} break
    }
    incr delayed [llength $buffers]
}
puts "output eco: $delayed clock delay buffers added"
report_state "after the clock delays"

# 3. Hold repair at FF with scan_en free
# Sign-off times hold at FF in func, with scan_en held at 0, and in shift,
# with it held at 1; with it free the repair times the data and the scan
# inputs of every register at once.
proc report_hold_free {label} {
    unset_case_analysis [get_ports scan_en]
    puts "output eco: $label, hold at FF with scan_en free"
    report_worst_slack -min -digits 1
    set_case_analysis 0 [get_ports scan_en]
}
report_hold_free "before the hold repair"
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $output_hold_margin -max_buffer_percent 1
set_case_analysis 0 [get_ports scan_en]
set_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
report_hold_free "after the hold repair"
unset_dont_touch $kept
unset_dont_touch $chain_nets
release_port_inputs $input_cells
report_state "after the hold repair"
if {$trial} {
    report_checks -path_delay max -corner slow -group_path_count 3 -format end -digits 1
    report_checks -path_delay min -corner fast -group_path_count 3 -format end -digits 1
    puts "output eco: trial, nothing written"
    exit
}

# Route the changes until no marker is left
set drc_before [previous_drc_report]
set drc_after $build_dir/8_15_tile_outputs_drc.rpt
set eco_route_unbounded 1
source flow/hubli_scc/eco_route.tcl

write_db $build_dir/8_15_tile_outputs.odb
puts "output eco: written"
