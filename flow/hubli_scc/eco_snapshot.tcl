# hubli_scc netlist snapshot ahead of an ECO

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

# Clear a net's wires, so that it is routed again
proc clear_wires {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {"\\" ""} $name]]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# The previous stage's router report, named by ECO_DRC, or an empty report
# beside it where that stage wrote none (its route ended with no marker and
# the report was not kept)
proc previous_drc_report {} {
    set report $::env(ECO_DRC)
    if {![file exists $report]} {
        set report [file join [file dirname $report] none.rpt]
        close [open $report w]
    }
    return $report
}

# Clear the wires of every signal net that a router report names
proc clear_marked_nets {report_file} {
    set report [open $report_file]
    set marked {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
        if {$name ni {VDD VSS} && $name ni $marked} {
            lappend marked $name
        }
    }
    close $report
    foreach name $marked {
        clear_wires $name
    }
    return [llength $marked]
}

# Run one repair, clearing the wires of a net that the resizer cannot follow
# A net whose wires reach only some of its pins stops the resizer
# (RSZ-0074, runs 17 and 20). Its wires are cleared, so that it is routed
# again afterwards, and the repair runs again. The stage's log, eco_log,
# names the net.
proc repair_clearing {args} {
    global eco_log
    set cleared_nets {}
    for {set attempt 0} {$attempt < 10} {incr attempt} {
        if {![catch {{*}$args} error]} return
        set log [open $eco_log]
        set found [regexp -all -inline {RSZ-0074\] Failed to build tree from global routes for pin '[^']+' and net '([^']+)'} [read $log]]
        close $log
        set name [lindex $found end]
        if {$attempt == 9 || ![string match *RSZ-0074* $error] || $name eq "" || $name in $cleared_nets} {
            error $error
        }
        lappend cleared_nets $name
        clear_wires $name
        puts "eco: [lindex $args 0] stopped on $name, its wires cleared"
    }
}
