# hubli_scc hold padding of the tiles' chain_so inputs

# Every chain_so input runs from its port through one port buffer to the
# tile pin. The resizer inserts no hold cell on these inputs: it keeps a
# hold cell only where its driver's slew does not rise, and a hold cell's
# input loads the port buffer more than the tile pin does (in a trial ECO
# on top run 21 it inserted 1,051 hold cells elsewhere and none here, and
# these inputs kept -10.4 ps of hold at FF with 42 to 50 ps of setup at SS).
# The port buffer's master is chosen instead, so that only the buffer's own
# wires change. The global route stage pads before any wire is drawn, and
# the ECO stages pad what the routed wires and the clock trim leave.

# The tile's views carry the tile's own derates and the input transition
# (scripts/view_checks.tcl), so the padding takes the SDC's uncertainty
# alone. Until run 24 the tile clock pins took 5% of the tile's insertion
# on top of it while padding, which stood in for the derates that the views
# left out.

# The masters a port buffer may take, in steps of a few ps
# On run 25 the window of a chain_so input (setup at SS plus twice the hold
# at FF) was 4.5 ps or more, and the ladder of run 25 (BUFx2, HB1xp67 and
# HB2xp67 in RVT) moved hold at FF by a few ps and setup at SS by about
# twice that a step, so that 1,988 inputs stayed short after the ECO; the
# wider ladder of the chain balance stage (BUFx6f to BUFx2 in LVT, then the
# RVT ladder) left 259 on run 25b. Both Vts of each drive give the steps in
# between, and the HB3xp67 and HB4xp67 masters let a scan input's hold cell
# in front of its first pipeline flop step down. BUFx5 and BUFx4 fill the
# steps between BUFx3 and HB1xp67 (about 27 to 39 ps at SS at 3 fF), and
# BUFx4 is the master that the hold repair put on both sides of scan_in[57]'s
# port buffer on top run 26, which left that input -5.8 ps short of hold at
# FF with neither buffer on the ladder.
#
# SLVT joins the ladder for the window itself. A pad's delay d counts into
# an input's window (setup at SS plus 2.2 times hold at FF) as
# 2.09 d(FF) - 1.05 d(SS), with the derates: from the kit's tables at 10 ps
# of input slew, about 0 for RVT (d(SS)/d(FF) 1.9 to 2.1), +0.1 to +0.3
# a ps of FF delay for LVT and +0.26 to +0.40 for SLVT (1.6 to 1.75). On
# top run 26d, sign-off's slacks left 7 chain_so inputs with a window below
# zero (-3.2 ps at worst, u_tile7/chain_so[15]), each behind an HB2xp67 pad
# in RVT (about 23 ps at FF), where HB3xp67 in SLVT gives the same hold for
# about 7 ps more setup at SS. The rest of the design keeps SLVT on its
# dont-use list.
set pad_ladder {}
foreach size {BUFx6f BUFx4f BUFx3 BUFx5 BUFx2 BUFx4 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach vt {L R SL} {
        set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
        if {$master eq "NULL"} {
            error "chain pad: no master ${size}_ASAP7_75t_$vt"
        }
        lappend pad_ladder $master
    }
}

# Worst setup at SS and hold at FF over one or more endpoint pins
proc pin_slacks {pins} {
    set slacks {}
    foreach {delay corner} {max slow min fast} {
        set worst 1e30
        foreach path [find_timing_paths -path_delay $delay -corner $corner -to $pins \
                          -group_path_count [llength $pins] -endpoint_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        lappend slacks $worst
    }
    return $slacks
}

# The endpoint pins that share an endpoint's driver: the register and tile
# pins on the endpoint's net. A scan input's last buffer drives both the
# first pipeline flop's SI and D: on top run 26c the pads saw SI alone, and
# scan_pipe_scan_in_52/D read -24.7 ps of setup at SS after the reroute.
proc net_endpoints {name} {
    set block [ord::get_db_block]
    set pins {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==input"] {
        set full [get_full_name $pin]
        set iterm [$block findITerm $full]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {"\\" ""} $full]]
        }
        if {$iterm eq "NULL"} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        return [get_pins $name]
    }
    return $pins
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

# Give one buffer the master of pad_ladder that centres its endpoint pin
# between the hold margin at FF and setup at SS: the highest of the smaller
# of the setup and the hold beyond the margin, so that a master meeting
# both is taken only where one does, and the buffer keeps its master unless
# another scores 0.2 ps better. Return whether its master changed and
# whether the margin and setup were met. Until run 25b the first master in
# order of delay that met both was taken, which left setup at 0 where the
# window allowed more.
proc pad_buffer {buffer pin margin} {
    # pin: one endpoint pin or several that the buffer drives
    global pad_ladder
    set original [$buffer getMaster]
    lassign [pin_slacks $pin] setup hold
    set best $original
    set best_score [expr {min($hold - $margin, $setup)}]
    set best_slacks [list $setup $hold]
    foreach master $pad_ladder {
        if {$master eq $original} continue
        $buffer swapMaster $master
        lassign [pin_slacks $pin] setup hold
        set score [expr {min($hold - $margin, $setup)}]
        if {$score > $best_score + 0.2} {
            set best $master
            set best_score $score
            set best_slacks [list $setup $hold]
        }
    }
    $buffer swapMaster $best
    lassign $best_slacks setup hold
    return [list [expr {$best ne $original}] [expr {$hold >= $margin && $setup >= 0}]]
}

# Whether a buffer is fed by a port, directly or through other buffers of
# pad_ladder that drive nothing else (a scan input's port buffer between
# two hold cells)
proc port_fed {buffer} {
    global pad_ladder
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [[$buffer findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [$driver getMaster] ni $pad_ladder || [llength [$net getITerms]] != 2} {
            return 0
        }
        set buffer $driver
    }
    return 0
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

# The buffer of pad_ladder that alone drives a buffer's input, or NULL
proc ladder_upstream {buffer} {
    global pad_ladder
    set net [[$buffer findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
        return "NULL"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] in $pad_ladder} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# Pad the endpoints of names whose driver is a buffer of pad_ladder fed by
# a port (port_fed), and return how many such endpoints there were, the buffers
# changed and how many met the margin and setup. Each buffer is scored on
# every endpoint that its endpoint's net reaches (net_endpoints). A buffer
# that leaves its endpoints short hands the rest to the ladder buffer before
# it, up to three: on top run 26 scan_in[23] and [52] ran through HB4xp67,
# their BUFx2 port buffer and HB4xp67 to the first pipeline flop and stayed
# 4.0 to 4.6 ps short of hold at FF.
proc pad_port_inputs {names margin} {
    global pad_ladder
    set considered 0
    set changed {}
    set met 0
    foreach name $names {
        set buffer [ladder_driver $name]
        if {$buffer eq "NULL"} continue
        if {![port_fed $buffer]} continue
        incr considered
        set pins [net_endpoints $name]
        lassign [pad_buffer $buffer $pins $margin] swapped ok
        if {$swapped} {
            lappend changed [$buffer getName]
        }
        for {set depth 0} {!$ok && $depth < 3} {incr depth} {
            set buffer [ladder_upstream $buffer]
            if {$buffer eq "NULL"} break
            lassign [pad_buffer $buffer $pins $margin] swapped ok
            if {$swapped} {
                lappend changed [$buffer getName]
            }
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
