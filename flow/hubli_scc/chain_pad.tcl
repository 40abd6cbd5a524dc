# hubli_scc hold padding of the tiles' chain_so inputs

# Every chain_so input runs from its port through one port buffer to the
# tile pin. The resizer inserts no hold cell on these inputs: it keeps a
# hold cell only where its driver's slew does not rise, and a hold cell's
# input loads the port buffer more than the tile pin does (in a trial ECO
# on top run 21 it inserted 1,051 hold cells elsewhere and none here, and
# these inputs kept -10.4 ps of hold at FF with 42 to 50 ps of setup at SS).
# A hold cell no wider than the port buffer takes the buffer's place
# instead, so that only the buffer's own wires change: the first master of
# pad_ladder, in order of delay, that meets the hold margin at FF and keeps
# the setup at SS, or else the one with the best of the two. The global
# route stage pads before any wire is drawn, and the ECO pads what the
# routed wires and its clock trim leave.

# The tile's views carry the tile's own derates and the input transition
# (scripts/view_checks.tcl), so the padding takes the SDC's uncertainty
# alone. Until run 24 the tile clock pins took 5% of the tile's insertion
# on top of it while padding, which stood in for the derates that the views
# left out.

set pad_ladder {}
foreach name {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R} {
    lappend pad_ladder [[ord::get_db] findMaster $name]
}

# Setup at SS and hold at FF of one pin
proc pin_slacks {pin} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0] slack]
    return [list $setup $hold]
}

# The buffer that drives an endpoint pin by name, if its master is on
# pad_ladder, or NULL
proc ladder_driver {name} {
    global pad_ladder
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return "NULL"
    }
    set buffer "NULL"
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set buffer [$other getInst]
        }
    }
    if {$buffer eq "NULL" || [$buffer getMaster] ni $pad_ladder} {
        return "NULL"
    }
    return $buffer
}

# Give one buffer the first master of pad_ladder that meets the hold margin
# at its endpoint pin and keeps the setup, or else the best of the two, and
# return whether its master changed and whether the margin was met
proc pad_buffer {buffer pin margin} {
    global pad_ladder
    set original [$buffer getMaster]
    set best $original
    set best_score -1e30
    set met 0
    foreach master $pad_ladder {
        if {[$master getWidth] > [$original getWidth] && [$master getWidth] > [[lindex $pad_ladder 0] getWidth]} continue
        $buffer swapMaster $master
        lassign [pin_slacks $pin] setup hold
        if {$hold >= $margin && $setup >= 0} {
            set best $master
            set met 1
            break
        }
        set score [expr {min($hold - $margin, $setup)}]
        if {$score > $best_score + 0.2} {
            set best $master
            set best_score $score
        }
    }
    $buffer swapMaster $best
    return [list [expr {$best ne $original}] $met]
}

# Endpoints short of hold at FF within margin or of setup at SS, by name,
# among pins, or among every endpoint where pins is empty
proc short_endpoints {margin {pins {}}} {
    set to [expr {[llength $pins] ? [list -to $pins] : {}}]
    set names {}
    foreach path [find_timing_paths -path_delay min -corner fast {*}$to \
                      -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        dict set names [get_full_name [get_property $path endpoint]] 1
    }
    foreach path [find_timing_paths -path_delay max -corner slow {*}$to \
                      -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        dict set names [get_full_name [get_property $path endpoint]] 1
    }
    return [dict keys $names]
}

# Pad the endpoints of names whose driver is a buffer of pad_ladder fed by
# a port, and return how many such endpoints there were, the buffers
# changed and how many met the margin and setup
proc pad_port_inputs {names margin} {
    set considered 0
    set changed {}
    set met 0
    foreach name $names {
        set buffer [ladder_driver $name]
        if {$buffer eq "NULL"} continue
        set input [[$buffer findITerm A] getNet]
        if {$input eq "NULL" || [llength [$input getBTerms]] == 0} continue
        incr considered
        lassign [pad_buffer $buffer [get_pins $name] $margin] swapped ok
        if {$swapped} {
            lappend changed [$buffer getName]
        }
        incr met $ok
    }
    return [list $considered $changed $met]
}

# Pad one tile's chain_so inputs that are short of hold or setup, and
# return their count, the buffers changed and those left short
proc pad_chain_inputs {tile margin} {
    set names [short_endpoints $margin [get_pins $tile/chain_so*]]
    set changed 0
    set left 0
    foreach name $names {
        set buffer [ladder_driver $name]
        if {$buffer eq "NULL"} {
            incr left
            continue
        }
        lassign [pad_buffer $buffer [get_pins $name] $margin] swapped met
        incr changed $swapped
        if {!$met} {
            incr left
        }
    }
    return [list [llength $names] $changed $left]
}

# Pad every tile
proc pad_all_chain_inputs {stage margin} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [pad_chain_inputs [$inst getName] $margin] short changed left
        puts "$stage: [$inst getName] chain_so inputs short $short, port buffers changed $changed, still short $left"
    }
}
