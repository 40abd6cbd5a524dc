# Flat session of the top with every tile

source scripts/hier_kit.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
set tile_count 8
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc constraints/hubli_scc_$mode.sdc
foreach {path what} [list $tile_netlist "tile netlist" $top_netlist "top netlist" $tile_spef "tile SPEF" \
                         $top_spef "top SPEF" $sdc "top SDC"] {
    need_file $path $what
}
puts "flat: mode $mode, corner $corner, $parasitics parasitics"

# Link both levels
read_kit_corner $corner
read_verilog $tile_netlist
read_verilog $top_netlist
link_design hubli_scc
set tiles {}
for {set index 0} {$index < $tile_count} {incr index} {
    set tile [get_cells -quiet u_tile$index]
    if {[llength $tile] != 1 || [get_property $tile ref_name] ne "scc_tile"} {
        puts "FAIL u_tile$index is not an scc_tile instance of the linked top"
        exit 1
    }
    lappend tiles u_tile$index
}
puts "flat: linked [llength [get_cells -hierarchical *]] instances, $tile_count tiles"

# Read the parasitics of both levels
# Read every SPEF once, ahead of the SDC, because a second read of the top's
# file drops its joins to the tiles' networks and because the SDC picks its
# reference register from the propagated latencies.
proc read_parasitics {} {
    global top_spef tile_spef tiles
    read_spef $top_spef
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
}
read_parasitics
set ::clock_tree_built 1

# Port delays from the top's own registers
# The top's SDC counts its port delays from the register nearest the mean
# arrival at the level's registers (at_mean_arrival of signoff's sdc.tcl).
# Read flat, the tiles' 30,000 registers would join that mean and the
# choice: on hierarchy run 9 the mean at SS moved from 737.8 to 751.1 ps and
# a tile register became the reference at FF. The SDC calls this procedure
# instead where it exists: the same choice over the registers outside the
# tiles, with signoff's own latency measurement.
proc ::own_mean_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        puts "FAIL $clock reaches no register, so the port delays have no reference"
        exit 1
    }
    set times {}
    set own {}
    dict for {pin corners} $pins {
        if {[regexp {^u_tile[0-9]+/} [sta::get_full_name $pin]]} continue
        lappend own $pin
        dict for {corner time} $corners { dict lappend times $corner $time }
    }
    if {![llength $own]} {
        puts "FAIL $clock reaches none of the top's own registers"
        exit 1
    }
    set own_means [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    set ranked {}
    foreach pin $own {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        set off 0
        dict for {corner time} [dict get $rising $name] {
            set off [expr {max($off, abs($time - [dict get $own_means $corner]))}]
        }
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        puts "FAIL $clock reaches every one of the top's registers inverted"
        exit 1
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    if {[regexp {^u_tile[0-9]+/} $label]} {
        puts "FAIL the reference register of $clock, $label, is inside a tile"
        exit 1
    }
    dict for {corner mean} $own_means {
        puts [format "flat: %s reference %s, %.1f ps from the mean of %d top registers (%.1f ps at %s; %.1f ps over all %d)" \
                  $clock $label [expr {$off * 1e12}] [llength $own] [expr {$mean * 1e12}] $corner \
                  [expr {[dict get $means $corner] * 1e12}] [dict size $pins]]
    }
    return [list -clock $name -reference_pin $pin]
}
read_sdc $sdc

# Free scan_en in shift
# OpenSTA passes no clock through an ICG whose SE is held at 1, so every
# gated register would be left unclocked. With scan_en free, the shift and
# the capture paths are both timed at the shift clock.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    puts "flat: scan_en left free, so that the clock gates pass the shift clock"
}

# Require parasitics on every driver that has a load
# A driver without a load (an unread input, a tree's dummy load) has no
# network in either SPEF and is not counted.
proc loaded {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {[llength $net] != 1 || $net eq "NULL"} {
        return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}]
}
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set missing {}
set partial 0
set section ""
foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count part]} {
        set section [expr {$part ne "" ? "partial" : "none"}]
        continue
    }
    if {[string trim $line] eq ""} continue
    if {$section eq "" || ![regexp {^( +)(\S+)$} $line -> indent name]} {
        puts "FAIL unparsed annotation line: $line"
        exit 1
    }
    # Skip the loads listed under a partly annotated driver
    if {[string length $indent] > 1} continue
    if {$section eq "partial" || [loaded $name]} {
        lappend missing "$name ($section)"
    }
}
set by_level {}
foreach entry $missing {
    set level [expr {[regexp {^(u_tile[0-9]+)/} $entry -> tile] ? $tile : "top"}]
    dict lappend by_level $level $entry
}
puts "flat: [llength $missing] loaded drivers without full parasitics"
dict for {level entries} $by_level {
    puts "flat: $level has [llength $entries] loaded drivers without full parasitics, e.g. [lindex $entries 0]"
}
