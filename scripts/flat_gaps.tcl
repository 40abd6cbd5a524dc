# Flat timing's slack at each chain_so input of the top
#
# One flat session (scripts/flat_load.tcl: both levels' netlists and
# parasitics, the top's SDC of FLAT_MODE at FLAT_CORNER) writes the worst
# slack of every chain_so port of the top, setup (FLAT_GAPS_KIND max) or
# hold (min), to FLAT_GAPS_OUT. The top's chain balance stage compares these
# with its own view through the tile's timing views (chain_pad.tcl,
# read_flat_slacks), which reads these inputs' setup at SS about 3 ps
# better than flat timing does (top run 26g).

source scripts/flat_load.tcl

if {[llength $missing]} {
    puts "FAIL flat gaps: [llength $missing] loaded drivers without full parasitics"
    exit 1
}
set kind $::env(FLAT_GAPS_KIND)
if {$kind ni {max min}} {
    puts "FAIL flat gaps: unknown kind '$kind'"
    exit 1
}
set ports [get_ports -quiet chain_so_*]
if {![llength $ports]} {
    puts "FAIL flat gaps: no chain_so port"
    exit 1
}
set out [open $::env(FLAT_GAPS_OUT) w]
puts $out "port\tslack"
set worst 1e30
foreach port $ports {
    set slack [get_property $port slack_$kind]
    if {$slack eq "" || abs($slack) > 1e20} {
        puts "FAIL flat gaps: [get_full_name $port] has no $kind slack"
        exit 1
    }
    set worst [expr {min($worst, $slack)}]
    puts $out [format "%s\t%.4f" [get_full_name $port] $slack]
}
close $out
puts [format "flat gaps: %s %s %s slack of %d chain_so ports in %s, worst %.2f ps" \
          $mode $corner $kind [llength $ports] $::env(FLAT_GAPS_OUT) $worst]
