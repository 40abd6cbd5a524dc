# hubli_scc clock trees

source flow/hubli_scc/load.tcl
if {!$tile_timed} {
    error "the tile's Liberty views are missing from $tile_views"
}
read_sdc $func_sdc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# Estimate clock wires on M5
# Use M5's resistance, because the platform's clock estimate of 51 ohm/um
# is nearly three times what the trunk layers have.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Note each clock net's sinks before the tree
set clock_nets {}
foreach clock_port {mem_clk fab_clk} {
    lappend clock_nets [[[ord::get_db_block] findBTerm $clock_port] getNet]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_nets [[$inst findITerm GCLK] getNet]
    }
}
set clock_sinks_before {}
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend clock_sinks_before [list $iterm [$net getName]]
        }
    }
}

# Build both trees, with the tiles' insertion delay from their Liberty
# Give each column's two tiles a leaf of their own. With the default
# clustering one BUFx8 drove the clock pins of four tiles over 240 um of
# wire, 224 ps at SS and 154 ps at FF, so the tiles came late at FF
# against the top's registers and every chain input missed hold by 70 ps.
# Repeat the tree's long wires as well. Unrepeated, the wire from the upper
# tree to S1's clock gate took 156 ps at FF and 177 ps at SS, so S1 came
# late at FF against its SS balance and its stim_data inputs missed hold by
# 72 ps, and a scan pipeline leaf took 111 ps at FF.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
    -macro_clustering_size 2 -macro_clustering_max_diameter 20 -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repeat every clock wire over 60 um
# The tree builder's own limit left a 127 um wire into the leaf of the FIFO
# control registers, 137 ps at FF and 152 ps at SS, so they came 110 ps late
# at FF and their resp_ready and stim_valid inputs missed both setup and
# hold at global route.
repair_clock_nets -max_wire_length 60

# Join clock pins that the tree builder left unconnected
# In run 18 the tree builder left one FIFO entry clock gate's CLK pin on no
# net. Each such pin is joined to the net of the nearest cell of its kind
# that was on the same net before, and the balance below and at global
# route sets its arrival.
foreach sink $clock_sinks_before {
    lassign $sink iterm source
    if {[$iterm getNet] ne "NULL"} continue
    set here [[$iterm getInst] getLocation]
    set nearest ""
    set nearest_distance 0
    foreach other_sink $clock_sinks_before {
        lassign $other_sink other other_source
        if {$other_source ne $source || $other eq $iterm || [$other getNet] eq "NULL"} continue
        if {[[$other getInst] getMaster] ne [[$iterm getInst] getMaster]} continue
        set there [[$other getInst] getLocation]
        set distance [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $other
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "no clock net for [[$iterm getInst] getName]"
    }
    $iterm connect [$nearest getNet]
    puts [format "clock pin %s/%s left unconnected by the tree builder, joined to %s beside %s (%.1f um)" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$nearest getNet] getName] \
        [[$nearest getInst] getName] [expr {$nearest_distance / 1000.0}]]
}
estimate_parasitics -placement

# Read each clock's mean arrival at the top's registers
source flow/hubli_scc/clock_groups.tcl
set mem_latency [mean_latency mem_clk]
set fab_latency [mean_latency fab_clk]
puts "clock latency before balancing: mem_clk $mem_latency fab_clk $fab_latency"

# Balance every group to one target
# The target is the latest tile or top group, leaving out top leaves more
# than 60 ps after the latest tile. The tiles' pins cannot come earlier than
# the tree builder put them, and every earlier group gets delay buffers in
# front of its pin. A leaf left out is first hung on a buffer of its own,
# fed one level above the nearest leaf that arrives on time: in run 16 one
# leaf of scan pipeline flops in the south west corner hung from a branch in
# the middle of the spine through seven wire repeaters and came 170 ps late.
# Moving it onto that leaf's own input loaded the shared branch, and every
# sibling came late.
set balance_step 25.0
set outlier_limit 60.0
set feed_count 0
for {set round 0} {$round < 3} {incr round} {
    read_latencies
    set groups [register_groups]
    set latest_tile 0.0
    dict for {key entry} $groups {
        if {[lindex $entry 0] eq "tile"} {
            set latest_tile [expr {max($latest_tile, [group_arrival $entry slow])}]
        }
    }
    set target $latest_tile
    dict for {key entry} $groups {
        set arrival [group_arrival $entry slow]
        if {$arrival <= $latest_tile + $outlier_limit} {
            set target [expr {max($target, $arrival)}]
        }
    }
    puts [format "clock balance, round %d: latest tile %.1f ps, target %.1f ps at SS, %d groups" \
        $round $latest_tile $target [dict size $groups]]

    # Feed each late leaf from above the nearest leaf that is not late
    # An early leaf takes its delay buffers in front of its own pin, so a
    # late leaf fed from above it comes early too, and the next round
    # delays it as a group of its own. Until run 26 only a leaf within
    # balance_step of the target could feed: in round 0 every leaf was
    # early, and in round 1 of run 26 the one leaf on time fed 16 late
    # leaves from 177 to 407 um away, which came 75 to 745 ps later still.
    set on_time {}
    dict for {key entry} $groups {
        if {[lindex $entry 0] eq "leaf" && [group_arrival $entry slow] - $target <= $balance_step} {
            lappend on_time $key
        }
    }
    set moved 0
    dict for {key entry} $groups {
        set late [expr {[group_arrival $entry slow] - $target}]
        if {[lindex $entry 0] ne "leaf" || $late <= $balance_step || ![llength $on_time]} continue
        set leaf [$block findInst $key]
        set here [$leaf getLocation]
        set best ""
        set best_distance 0
        foreach other $on_time {
            set there [[$block findInst $other] getLocation]
            set distance [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        set parent [[[$block findInst $best] findITerm A] getNet]
        set above [leaf_driver [[$block findInst $best] findITerm A]]
        if {$above ne "NULL" && [string match BUF* [[$above getMaster] getName]]} {
            set parent [[$above findITerm A] getNet]
        }
        set there [[$block findInst $best] getLocation]
        set feed [odb::dbInst_create $block $delay_master clock_feed_[incr feed_count]]
        set fed [odb::dbNet_create $block clock_fed_$feed_count]
        $fed setSigType CLOCK
        [$feed findITerm A] connect $parent
        [$feed findITerm Y] connect $fed
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $fed
        $feed setLocation [expr {([lindex $here 0] + [lindex $there 0]) / 2}] [expr {([lindex $here 1] + [lindex $there 1]) / 2}]
        $feed setPlacementStatus PLACED
        puts [format "  leaf %s: %d registers %.1f ps late, fed beside %s (%.1f um)" $key \
            [llength [lindex $entry 2]] $late $best [expr {$best_distance / 1000.0}]]
        incr moved
    }
    if {$moved} {
        estimate_parasitics -placement
        read_latencies
    }

    # Delay the early groups
    set added 0
    dict for {key entry} $groups {
        set early [expr {$target - [group_arrival $entry slow]}]
        set count [expr {int(round($early / $balance_step))}]
        if {$count <= 0} continue
        lassign $entry kind pin names
        set box [$pin getBBox]
        insert_delay [list $pin] $count [$box xMin] [$box yMin]
        incr added $count
        if {$kind ne "leaf"} {
            puts [format "  %s %s: %.1f ps early, %d delay buffers" $kind $key $early $count]
        }
    }
    puts "clock balance, round $round: $moved leaves moved, $added delay buffers"
    if {$added == 0 && $moved == 0} break
    estimate_parasitics -placement
}

# Report each group's arrival at both corners
read_latencies
set groups [register_groups]
set spread {slow {} fast {}}
dict for {key entry} $groups {
    foreach corner {slow fast} {
        dict lappend spread $corner [group_arrival $entry $corner]
    }
    if {[lindex $entry 0] ne "leaf"} {
        puts [format "clock group %s %s: %.1f ps at SS, %.1f ps at FF" [lindex $entry 0] $key \
            [group_arrival $entry slow] [group_arrival $entry fast]]
    }
}
foreach corner {slow fast} {
    set values [lsort -real [dict get $spread $corner]]
    puts [format "clock groups at %s: %d from %.1f to %.1f ps" $corner [llength $values] [lindex $values 0] [lindex $values end]]
}

# Delay the fab_clk root until it arrives with mem_clk
# The shift clock drives both ports, so the two trees must meet within the
# skew limit, and fab_clk serves only the head and is much shorter. Each
# round adds half of what the remaining gap needs, at no less than 15 ps a
# buffer, because the first buffer at the port measures far less than the
# later ones in the chain.
set mem_latency [mean_latency mem_clk]
set fab_port [$block findBTerm fab_clk]
set step_delay 15.0
set fab_added 0
while {$fab_latency < $mem_latency - $clock_balance_margin && $fab_added < 80} {
    set before $fab_latency
    set count [expr {max(1, int(($mem_latency - $fab_latency) / $step_delay / 2))}]
    set pin [$fab_port getBBox]
    insert_delay [[$fab_port getNet] getITerms] $count [expr {[$pin xMax] + 2000}] [$pin yMin]
    incr fab_added $count
    estimate_parasitics -placement
    set fab_latency [mean_latency fab_clk]
    set step_delay [expr {max(($fab_latency - $before) / $count, 15.0)}]
    puts [format "fab_clk balancing: %d buffers added, mean %.1f ps" $count $fab_latency]
}
puts "clock latency after balancing: mem_clk $mem_latency fab_clk $fab_latency ($fab_added delay buffers)"
legalize
report_clock_skew
write_db $build_dir/6_1_tree.odb
