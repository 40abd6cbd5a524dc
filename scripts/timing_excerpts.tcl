# Timing summary and worst paths of one level

source scripts/hier_kit.tcl
source scripts/scan_en_registers.tcl

set level $::env(EXCERPT_LEVEL)
set mode $::env(EXCERPT_MODE)
set corner $::env(EXCERPT_CORNER)
set netlist $::env(EXCERPT_NETLIST)
set spef $::env(EXCERPT_SPEF)
set out $::env(EXCERPT_OUT)
set sdc constraints/${level}_$mode.sdc
foreach {path what} [list $netlist netlist $spef SPEF $sdc SDC] {
    need_file $path $what
}

# Read the level with its extracted wires at one corner
read_kit_corner $corner
if {$level eq "hubli_scc"} {
    set tile_lib $::env(EXCERPT_TILE_VIEWS)/scc_tile_$corner.lib
    need_file $tile_lib "tile Liberty"
    read_liberty $tile_lib
}
read_verilog $netlist
link_design $level
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set gate_se_pins 0
if {$mode eq "shift"} {
    set gate_se_pins [hold_scan_en_at_registers $level]
}
puts "excerpt: $level $mode $corner"

# Summarize and list the ten worst endpoints each way
set file [open $out w]
puts $file "Written by scripts/timing_excerpts.tcl (make timing-excerpts) from $netlist and $spef."
if {$mode eq "shift"} {
    puts $file "scan_en is held at 1 at the registers' SE pins and left free at the $gate_se_pins clock gates' SE pins, so that the gates pass the shift clock."
    puts $file "The port delays' reference register was picked as the SDC was read, with scan_en held at its port, so over the ungated registers only."
}
puts $file ""
foreach {check kind} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
    report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $out.paths
    report_check_types -violators -format end [expr {$check eq "max" ? "-max_delay" : "-min_delay"}] > $out.violators
    set ends [read [set channel [open $out.paths]]]
    close $channel
    set failing 0
    set channel [open $out.violators]
    foreach line [split [read $channel] "\n"] {
        if {[string match "*(VIOLATED)*" $line]} { incr failing }
    }
    close $channel
    file delete $out.paths $out.violators
    puts $file [format "%s %s %s %s: worst %.1f ps, total %.1f ps, %d endpoints failing" $level $mode $corner $kind $worst $total $failing]
    puts $file $ends
    puts [format "excerpt: %s worst %.1f ps, %d endpoints failing" $kind $worst $failing]
}
close $file
