# hubli_scc: clock delay buffers in front of registers short on a path from a tile

# Sourced by the chain track (chain_track.tcl) and the output ECO
# (eco_outputs.tcl) after the SDC and wires are read. The snapshot
# registers sig_data launch only into the fabric clock, which the SDC
# bounds by a maximum delay without clock latency, so a later clock costs
# them no setup. A buffer that is tried and not kept is taken out again with
# the clock chains' remove_delay (clock_trim.tcl).

source flow/hubli_scc/clock_trim.tcl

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
        error "capture delay: no master $name"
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

# Put a clock delay buffer in front of the registers still short on a path
# from a tile, where their own paths leave room (useful skew)
# The short registers of one clock net get a buffer between their clock
# pins and the net, the weakest master first, up to three deep, as long as
# their setup at SS into them gains, the paths that they launch keep the
# margin, and their hold at FF on D and SI (scan_en free, as in shift)
# keeps hold_margin. Returns the number of buffers added.
proc delay_tile_captures {label margin hold_margin} {
    global block capture_masters
    # Group the short register endpoints by the net at their clock pin
    set groups {}
    set skipped 0
    foreach entry [short_of_setup $margin] {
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
    puts "$label: [dict size $groups] clock nets with short capture registers of a tile's paths, $skipped short endpoints of other paths or not at a register D pin"

    set delayed 0
    dict for {net_name insts} $groups {
        set insts [lsort -unique $insts]
        set iterms [lmap inst $insts {[odb_inst $inst] findITerm CLK}]
        lassign [group_setup $insts] into from
        set hold [group_hold $insts]
        puts [format "$label: %s, %d registers: setup into %.1f, from %.1f, hold %.1f ps" $net_name [llength $insts] $into $from $hold]
        set buffers {}
        # Add buffers, the weakest first, while the group is short and every
        # bound holds; a buffer that breaks a bound is taken out again and the
        # next master tried
        for {set step 0} {$step < 3 && $into < $margin} {incr step} {
            set placed 0
            foreach master $capture_masters {
                set buffer [capture_delay $iterms $master]
                lassign [group_setup $insts] trial_into trial_from
                set trial_hold [group_hold $insts]
                if {$trial_into > $into + 0.5 && $trial_from >= min($from, $margin) \
                        && $trial_hold >= min($hold, $hold_margin)} {
                    puts [format "$label:   %s %s: setup into %.1f, from %.1f, hold %.1f ps" \
                              [$buffer getName] [$master getName] $trial_into $trial_from $trial_hold]
                    lappend buffers $buffer
                    set iterms [list [$buffer findITerm A]]
                    lassign [list $trial_into $trial_from $trial_hold] into from hold
                    set placed 1
                    break
                }
                remove_delay $buffer
            }
            if {!$placed} break
        }
        incr delayed [llength $buffers]
    }
    puts "$label: $delayed clock delay buffers added"
    return $delayed
}
