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

# Flat timing's needs at the tile pins
# The tile's timing views read a chain_so input's setup at SS about 3 ps
# better than flat timing does, and its hold at FF 1.4 ps worse to 1.3 ps
# better (top run 26g; document Tile port budgets, section Timing views).
# Each pin's gaps (flat_pad_offsets: this view's slack less flat timing's,
# setup at SS in func and the larger hold gap at FF of func and shift) make
# the ladder meet both: setup needs the setup gap plus flat_margin, where
# that is positive, and hold the larger of the margin and the hold gap plus
# flat_margin. Without gaps (pad_offsets empty) every pin needs 0 of setup
# and the margin of hold, as before.
set pad_offsets [dict create]
set flat_margin 0

# The top port that feeds a tile's chain_so pin through port_fed's buffers,
# by name, or "" where there is none
proc chain_input_port {name} {
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 5 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] == 1} {
            return [[lindex $bterms 0] getName]
        }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Flat timing's slacks by port from scripts/flat_gaps.tcl's table
proc read_flat_slacks {path} {
    set slacks [dict create]
    set handle [open $path]
    set header [gets $handle]
    if {$header ne "port\tslack"} {
        error "chain pad: $path has the header '$header'"
    }
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] port slack
        if {![string is double -strict $slack]} {
            error "chain pad: $path has the line '$line'"
        }
        dict set slacks $port $slack
    }
    close $handle
    if {![dict size $slacks]} {
        error "chain pad: $path lists no port"
    }
    return $slacks
}

# Set pad_offsets from flat timing's slacks (setup at SS in func, hold at
# FF in func and in shift) against this session's view at every tile
# chain_so pin, write the gaps to a table, and return the gap ranges. Each
# pin's port must be in every flat table, and every port of the tables
# must feed a pin.
proc flat_pad_offsets {setup_table hold_tables margin output} {
    global pad_offsets flat_margin
    set flat_margin $margin
    set pad_offsets [dict create]
    set flat_setup [read_flat_slacks $setup_table]
    set flat_holds [lmap table $hold_tables { read_flat_slacks $table }]
    set pins [get_pins u_tile*/chain_so*]
    set view [dict create]
    foreach {delay corner index} {max slow 0 min fast 1} {
        foreach path [find_timing_paths -path_delay $delay -corner $corner -to $pins \
                          -group_path_count 100000 -endpoint_path_count 1] {
            dict set view [get_full_name [get_property $path endpoint]] $index [get_property $path slack]
        }
    }
    set handle [open $output w]
    puts $handle "pin\tsetup_gap\thold_gap"
    set seen [dict create]
    set ranges {1e30 -1e30 1e30 -1e30}
    foreach pin $pins {
        set name [get_full_name $pin]
        set port [chain_input_port $name]
        if {$port eq ""} {
            error "chain pad: no port feeds $name"
        }
        if {![dict exists $view $name 0] || ![dict exists $view $name 1]} {
            error "chain pad: $name has no setup or hold path in this view"
        }
        if {![dict exists $flat_setup $port]} {
            error "chain pad: $port, which feeds $name, is not in $setup_table"
        }
        dict set seen $port 1
        set setup_gap [expr {[dict get $view $name 0] - [dict get $flat_setup $port]}]
        set hold_gap -1e30
        foreach table $flat_holds path $hold_tables {
            if {![dict exists $table $port]} {
                error "chain pad: $port, which feeds $name, is not in $path"
            }
            set hold_gap [expr {max($hold_gap, [dict get $view $name 1] - [dict get $table $port])}]
        }
        dict set pad_offsets $name [list $setup_gap $hold_gap]
        puts $handle [format "%s\t%.4f\t%.4f" $name $setup_gap $hold_gap]
        lassign $ranges a b c d
        set ranges [list [expr {min($a, $setup_gap)}] [expr {max($b, $setup_gap)}] \
                        [expr {min($c, $hold_gap)}] [expr {max($d, $hold_gap)}]]
    }
    close $handle
    if {[dict size $seen] != [dict size $flat_setup]} {
        error "chain pad: $setup_table lists [dict size $flat_setup] ports and [dict size $seen] feed a tile pin"
    }
    return $ranges
}

# Setup and hold that a set of endpoint pins needs, the largest over the pins
proc pin_needs {pins margin} {
    global pad_offsets flat_margin
    set setup_need 0
    set hold_need $margin
    foreach pin $pins {
        set name [get_full_name $pin]
        if {![dict exists $pad_offsets $name]} continue
        lassign [dict get $pad_offsets $name] setup_gap hold_gap
        set setup_need [expr {max($setup_need, $setup_gap + $flat_margin)}]
        set hold_need [expr {max($hold_need, $hold_gap + $flat_margin)}]
    }
    return [list $setup_need $hold_need]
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
#
# With flat timing's needs (pad_offsets), this view's margin and setup come
# first, since sign-off times the top through the tile's views: a master
# that meets them scores 1000 plus the smaller of setup and hold beyond the
# needs of both views, and one that does not scores as before.
proc pad_score {setup hold needs margin} {
    global pad_offsets
    lassign $needs setup_need hold_need
    set view [expr {min($hold - $margin, $setup)}]
    if {![dict size $pad_offsets] || $view < 0} {
        return $view
    }
    return [expr {1000 + min($hold - $hold_need, $setup - $setup_need)}]
}

proc pad_buffer {buffer pin margin} {
    # pin: one endpoint pin or several that the buffer drives
    global pad_ladder
    set needs [pin_needs $pin $margin]
    lassign $needs setup_need hold_need
    set original [$buffer getMaster]
    lassign [pin_slacks $pin] setup hold
    set best $original
    set best_score [pad_score $setup $hold $needs $margin]
    set best_slacks [list $setup $hold]
    foreach master $pad_ladder {
        if {$master eq $original} continue
        $buffer swapMaster $master
        lassign [pin_slacks $pin] setup hold
        set score [pad_score $setup $hold $needs $margin]
        if {$score > $best_score + 0.2} {
            set best $master
            set best_score $score
            set best_slacks [list $setup $hold]
        }
    }
    $buffer swapMaster $best
    lassign $best_slacks setup hold
    return [list [expr {$best ne $original}] [expr {$hold >= $hold_need && $setup >= $setup_need}]]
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
# (with pad_offsets, an endpoint short of its own needs, pin_needs)
proc short_endpoints {margin {pins {}}} {
    global pad_offsets flat_margin
    set to [expr {[llength $pins] ? [list -to $pins] : {}}]
    # The largest needs over the table bound the search
    set hold_bound $margin
    set setup_bound 0
    dict for {name gaps} $pad_offsets {
        lassign $gaps setup_gap hold_gap
        set setup_bound [expr {max($setup_bound, $setup_gap + $flat_margin)}]
        set hold_bound [expr {max($hold_bound, $hold_gap + $flat_margin)}]
    }
    set names {}
    foreach {delay corner bound index} [list min fast $hold_bound 1 max slow $setup_bound 0] {
        foreach path [find_timing_paths -path_delay $delay -corner $corner {*}$to \
                          -slack_max $bound -group_path_count 100000 -endpoint_path_count 1] {
            set endpoint [get_property $path endpoint]
            set need [lindex [pin_needs [list $endpoint] $margin] $index]
            if {[get_property $path slack] < $need} {
                dict set names [get_full_name $endpoint] 1
            }
        }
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

# Pairs of port buffers (chain_pair.tcl, and the last balance stage)
# The first buffer's masters: the faster Vts, whose delay grows least from
# FF to SS
set pair_first {}
foreach master $pad_ladder {
    if {[string match *_ASAP7_75t_R [$master getName]]} continue
    lappend pair_first $master
}

# Score of one endpoint's pins, as pad_buffer scores it, with its setup and
# hold
proc pair_score {pins margin} {
    lassign [pin_slacks $pins] setup hold
    return [list [pad_score $setup $hold [pin_needs $pins $margin] $margin] $setup $hold]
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

# Give each endpoint of names whose port buffer one master cannot centre a
# second buffer before it, and take the pair of masters that scores best,
# or take the new buffer out again where no pair scores 0.2 ps better than
# the one master. New buffers are named chain_pair_N from the first free N.
# Return how many one master met, how many were paired and the names left
# short; tag begins each line of the log.
proc pair_inputs {names margin tag} {
    global pad_ladder
    set block [ord::get_db_block]
    set index 0
    set paired 0
    set single 0
    set left {}
    foreach name $names {
        set pad [ladder_driver $name]
        if {$pad eq "NULL" || [llength [[[$pad findITerm A] getNet] getBTerms]] == 0} {
            lappend left $name
            continue
        }
        set pins [net_endpoints $name]
        # One master first, on the ladder as the balance stages use it
        lassign [pad_buffer $pad $pins $margin] swapped ok
        if {$ok} {
            incr single
            puts "$tag: $name met by [[$pad getMaster] getName] alone"
            continue
        }
        lassign [pair_score $pins $margin] single_score
        set single_master [$pad getMaster]
        while {[$block findInst chain_pair_[incr index]] ne "NULL"} {}
        set first [pair_insert $pad $index]
        set best {}
        set best_score $single_score
        foreach first_master $::pair_first {
            $first swapMaster $first_master
            foreach pad_master $pad_ladder {
                $pad swapMaster $pad_master
                lassign [pair_score $pins $margin] score setup hold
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
            puts [format "%s: %s by %s and %s, setup %.2f ps, hold %.2f ps (score %.2f, one master: %.2f)" \
                      $tag $name [$first_master getName] [$pad_master getName] $setup $hold $best_score $single_score]
            lassign [pin_needs $pins $margin] setup_need hold_need
            if {$setup < $setup_need || $hold < $hold_need} {
                lappend left $name
            }
        } else {
            pair_remove $pad $first
            $pad swapMaster $single_master
            puts [format "%s: %s left with %s (best pair %.2f, one master %.2f)" \
                      $tag $name [$single_master getName] $best_score $single_score]
            lappend left $name
        }
    }
    return [list $single $paired $left]
}
