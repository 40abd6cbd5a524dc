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
estimate_parasitics -placement

# Read each clock's mean arrival at the top's registers
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
proc mean_latency {clock} {
    return [mean_clock_arrival $clock slow]
}
set mem_latency [mean_latency mem_clk]
set fab_latency [mean_latency fab_clk]
puts "clock latency before balancing: mem_clk $mem_latency fab_clk $fab_latency"

# Insert a chain of delay buffers in front of the given clock pins
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $cts_root_buffer]
set delay_count 0
proc insert_delay {iterms count x y} {
    global block delay_master delay_count
    set source [[lindex $iterms 0] getNet]
    for {set step 0} {$step < $count} {incr step} {
        set index [incr delay_count]
        set delay [odb::dbInst_create $block $delay_master clock_delay_$index]
        set driven [odb::dbNet_create $block clock_delayed_$index]
        $driven setSigType CLOCK
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $driven
        }
        [$delay findITerm A] connect $source
        [$delay findITerm Y] connect $driven
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set iterms [list [$delay findITerm A]]
    }
}

# Find the registers below a clock gate, through the tree's buffers
proc clock_sinks {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend found {*}[clock_sinks [[$inst findITerm Y] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend found [string map [list "\\" ""] [$inst getName]]
        }
    }
    return $found
}

# Read the mean arrival of the named registers at one corner, in ps
proc group_latency {names corner} {
    global register_latency
    set total 0.0
    set count 0
    foreach name $names {
        if {[dict exists $register_latency $name $corner]} {
            set total [expr {$total + [dict get $register_latency $name $corner]}]
            incr count
        }
    }
    return [expr {$count ? $total / $count * 1e12 : 0.0}]
}
proc read_latencies {} {
    global register_latency
    set register_latency {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] mem_clk] {
        set name [string map [list "\\" ""] [file dirname [get_full_name $pin]]]
        dict set register_latency $name $corners
    }
}

# Delay each clock gate until its registers arrive with the ungated ones
# The tree builder balances the gates' clock pins with the tiles' pins and
# leaves out the tree below each gate, so S1, R6 and the FIFO entries come
# about 60 ps early at SS and up to 130 ps early at FF. That skew would
# cost thousands of hold buffers on the scan and spine paths, so a chain of
# the root buffer is put in front of each gate, sized at SS.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gates $inst [clock_sinks [[$inst findITerm GCLK] getNet]]
    }
}
set gated {}
dict for {inst names} $gates {
    foreach name $names { dict set gated $name $inst }
}
for {set round 0} {$round < 2} {incr round} {
    read_latencies
    set ungated {}
    foreach name [dict keys $register_latency] {
        if {![dict exists $gated $name] && ![string match u_tile* $name]} {
            lappend ungated $name
        }
    }
    set target [group_latency $ungated slow]
    puts [format "clock gates, round %d: ungated registers at %.1f ps (SS), %.1f ps (FF)" \
        $round $target [group_latency $ungated fast]]
    set added 0
    dict for {inst names} $gates {
        set early [expr {$target - [group_latency $names slow]}]
        puts [format "  %s: %d registers, %.1f ps early at SS, %.1f at FF" [$inst getName] [llength $names] \
            $early [expr {[group_latency $ungated fast] - [group_latency $names fast]}]]
        set count [expr {int(round($early / 25.0))}]
        if {$count > 0} {
            set location [$inst getLocation]
            insert_delay [list [$inst findITerm CLK]] $count [lindex $location 0] [lindex $location 1]
            incr added $count
        }
    }
    if {$added == 0} break
    estimate_parasitics -placement
}

# Delay each tile's clock pin until its registers arrive with the top's
# The tile's own tree adds 154 to 211 ps at SS, so its registers sit about
# 183 ps after its pin. The tree builder left the pins about 90 ps early
# against the top's registers, which cost the chain inputs 75 ps of setup
# at SS on global-route wires.
set tile_insertion 183.0
read_latencies
set target [expr {[group_latency $ungated slow] - $tile_insertion}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set early [expr {$target - [group_latency [list $name] slow]}]
    set count [expr {int(round($early / 25.0))}]
    puts [format "tile clock pin %s: %.1f ps early at SS, %d delay buffers" $name $early $count]
    if {$count > 0} {
        set pin [$inst findITerm clk]
        set box [$pin getBBox]
        insert_delay [list $pin] $count [$box xMin] [$box yMin]
    }
}
estimate_parasitics -placement
read_latencies
foreach name [lsort [dict keys $register_latency]] {
    if {[string match u_tile* $name]} {
        puts [format "tile clock pin %s: %.1f ps at SS, %.1f ps at FF" $name \
            [group_latency [list $name] slow] [group_latency [list $name] fast]]
    }
}

# Delay the registers on port paths that arrive early
# Port budgets count from the mean arrival, and sign-off holds every
# register on a port path within 50 ps of it. In run 13b the FIFO control
# flops on a short leaf came 87 ps early at SS. Each early group on a leaf
# gets its own delay buffers, so that the leaf's other registers keep their
# arrival.
set port_cells [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -only_cells -trace_arcs enabled] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells -trace_arcs enabled]]
set port_names {}
foreach cell $port_cells {
    dict set port_names [string map [list "\\" ""] [get_full_name $cell]] [sta::sta_to_db_inst $cell]
}
set target [group_latency $ungated slow]
set early_groups {}
foreach name [dict keys $port_names] {
    if {[string match u_tile* $name] || ![dict exists $register_latency $name slow]} continue
    set early [expr {$target - [group_latency [list $name] slow]}]
    if {$early < 20.0} continue
    set iterm [[dict get $port_names $name] findITerm CLK]
    dict lappend early_groups [[$iterm getNet] getName] $name
}
set port_added 0
dict for {net names} $early_groups {
    set early [expr {$target - [group_latency $names slow]}]
    set count [expr {int(round($early / 25.0))}]
    puts [format "port registers on %s: %d, %.1f ps early at SS, %d delay buffers" $net [llength $names] $early $count]
    if {$count > 0} {
        set iterms {}
        foreach name $names { lappend iterms [[dict get $port_names $name] findITerm CLK] }
        set location [[[lindex $iterms 0] getInst] getLocation]
        insert_delay $iterms $count [lindex $location 0] [lindex $location 1]
        incr port_added $count
    }
}
puts "port registers: [dict size $port_names], early groups [dict size $early_groups], $port_added delay buffers"
estimate_parasitics -placement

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
