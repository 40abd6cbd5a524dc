# hubli_scc legalization and reroute after an ECO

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
puts "eco: [clear_marked_nets $drc_before] nets with router markers to route again"
global_route -end_incremental -allow_congestion

# Route, and route again the nets of any pin left without an access point
# The router can stop with DRT-1231 on a pin next to a legalized cell whose
# own net was not touched (run 17). Its instance's nets lose their wires
# and get new guides, and the route is repeated, three times at most. It
# stops after seven passes, as the route stage did up to run 21, unless the
# stage sets eco_route_unbounded: then it routes until no marker is left.
set route_pass_args {-droute_end_iter 6}
if {[info exists eco_route_unbounded] && $eco_route_unbounded} {
    set route_pass_args {}
}
set handled {}
for {set attempt 0} {$attempt < 4} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_after -verbose 1 {*}$route_pass_args} error]} break
    if {$attempt == 3 || ![string match *DRT-1231* $error]} {
        error $error
    }
    set log [open $eco_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
    close $log
    global_route -start_incremental
    set cleared 0
    foreach {match pin} $pins {
        if {$pin in $handled} continue
        lappend handled $pin
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {"\\" ""} [file dirname $pin]]]
        }
        if {$inst eq "NULL"} {
            error "eco: no instance for the pin $pin"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    puts "eco: route attempt $attempt stopped on a pin without access point, $cleared nets to route again"
    global_route -end_incremental -allow_congestion
}

