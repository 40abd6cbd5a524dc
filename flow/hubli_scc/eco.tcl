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

# Repair hold and then setup on the extracted wires
global_route -start_incremental
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
repair_timing -setup -skip_gate_cloning -setup_margin 5
legalize

# Remove the wires of every net whose pins changed or moved, and route again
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
    foreach source [regexp -all -inline {net:(\S+)} $line] {
        if {[string match net:* $source]} continue
        if {$source ni {VDD VSS} && $source ni $marked} {
            lappend marked $source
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
detailed_route -output_drc $build_dir/8_2_eco_drc.rpt -verbose 1

write_db $build_dir/8_2_eco.odb
puts "eco: written"
