# hubli_scc timing ECO on the routed database

source flow/hubli_scc/load.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/8_1_parasitics.spef
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Note each net's pins, their places and cells, to find the nets that the repair touches
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set before [net_pins]
set cells_before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# Repair hold and then setup on the extracted wires
# Buffer removal is left out, because its slew estimate crashed the
# resizer on run 16's routed database (signal 11 in stitchTrees).
global_route -start_incremental
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
repair_timing -setup -skip_gate_cloning -skip_buffer_removal -setup_margin 5

# Slow down the port buffers in front of the hold misses that repair leaves
# A tile's chain input shares one budget between hold at FF and setup at
# SS, and the resizer's hold cell with its margin costs more than the setup
# slack, so it leaves those inputs (up to -20.7 ps on run 16). Each buffer
# that drives only such a pin is swapped for a hold cell, the smallest
# first, while hold misses, and a swap that breaks setup is taken back.
set swapped {}
foreach cell {HB2xp67 HB3xp67 HB4xp67} {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
    set round {}
    foreach pin [get_pins {u_tile*/chain_so* scan_pipe_*/SI scan_pipe_*/D}] {
        if {[get_property $pin slack_min] >= 0} continue
        set load [sta::sta_to_db_pin $pin]
        set drivers {}
        set others 0
        foreach iterm [[$load getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } elseif {[$iterm getInst] ne [$load getInst]} {
                incr others
            }
        }
        if {[llength $drivers] != 1 || $others > 0} continue
        set driver [lindex $drivers 0]
        set name [[$driver getMaster] getName]
        if {![string match BUF* $name] && ![dict exists $swapped $driver]} continue
        if {[dict exists $round $driver] || $name eq [$master getName]} continue
        dict set round $driver [list [$driver getMaster] $pin]
        $driver swapMaster $master
    }
    set restored 0
    dict for {driver record} $round {
        lassign $record previous pin
        if {[get_property $pin slack_max] < 0} {
            $driver swapMaster $previous
            incr restored
        } else {
            dict set swapped $driver 1
        }
    }
    puts "eco: [dict size $round] port buffers swapped to $cell, $restored taken back for setup"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalize the new and resized cells alone
# With every cell free, the legalizer moved cells far from the changes, and
# the router then found pins without an access point (DRT-1231).
set block [ord::get_db_block]
set statuses {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set statuses $inst [$inst getPlacementStatus]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
        if {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend touched $inst
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
puts "eco: [llength $touched] new or resized cells legalized"

# Route the nets of their neighbours afresh as well, since a neighbour's
# pin can lose its access points next to a new or wider cell
set dbu [$block getDbUnitsPerMicron]
set bin [expr {5 * $dbu}]
set reach [expr {int(0.6 * $dbu)}]
set bins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
set neighbour_nets {}
foreach inst $touched {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
            if {![dict exists $bins "$bx,$by"]} continue
            foreach other [dict get $bins "$bx,$by"] {
                set near [$other getBBox]
                if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        dict set neighbour_nets [$net getName] $net
                    }
                }
            }
        }
    }
}
dict for {name net} $neighbour_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $neighbour_nets] nets of new, resized and neighbouring cells to route again"

# Remove the wires of every net whose pins changed or moved, and route again
# Most are nets of the cells above already, but a pin swap changes nets on
# cells that keep their master and place.
set changed 0
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
puts "eco: $changed nets to route again"

# Route the nets that kept markers afresh as well
set marked {}
set report [open $build_dir/8_route_drc.rpt]
foreach line [split [read $report] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS} && $name ni $marked} {
            lappend marked $name
        }
    }
}
close $report
foreach name $marked {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $marked] nets with router markers to route again"
global_route -end_incremental -allow_congestion
# Stop after seven passes, as the route stage does
detailed_route -output_drc $build_dir/8_2_eco_drc.rpt -verbose 1 -droute_end_iter 6

write_db $build_dir/8_2_eco.odb
puts "eco: written"
