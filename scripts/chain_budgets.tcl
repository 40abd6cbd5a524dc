# Slack at each tile port that a tile budget holds, at one level, mode and corner
#
# The tile is timed alone against its port budgets (constraints/scc_tile_*.sdc)
# and the top through the tile's views. For one path through a tile port the
# part inside the tile is the same in both, so the budget that the top
# actually imposes on the port is
#   max: B_max + tile setup slack - top setup slack
#   min: B_min + top hold slack - tile hold slack
# where B is the tile's present budget. This script writes, for every
# budgeted port, the worst setup and hold slack through it: at the tile on
# its ports, at the top on each tile instance's pins. scripts/chain_budgets.py
# joins the tables. At the top the chain_so port buffers can first take one
# master (BUDGET_PORT_BUFFER), so that the budget is read without the pads.
#
# Environment: BUDGET_LEVEL (scc_tile or hubli_scc), BUDGET_MODE, BUDGET_CORNER,
# BUDGET_NETLIST, BUDGET_SPEF, BUDGET_TILE_LIB (top only), BUDGET_PORT_BUFFER
# (top only, may be empty), BUDGET_OUT.

source scripts/hier_kit.tcl
source scripts/scan_en_registers.tcl

set level $::env(BUDGET_LEVEL)
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set netlist $::env(BUDGET_NETLIST)
set spef $::env(BUDGET_SPEF)
set out $::env(BUDGET_OUT)
set sdc constraints/${level}_$mode.sdc
set port_buffer [expr {[info exists ::env(BUDGET_PORT_BUFFER)] ? $::env(BUDGET_PORT_BUFFER) : ""}]
foreach {path what} [list $netlist netlist $spef SPEF $sdc SDC] {
    need_file $path $what
}

read_kit_corner $corner
if {$level eq "hubli_scc"} {
    need_file $::env(BUDGET_TILE_LIB) "tile Liberty"
    read_liberty $::env(BUDGET_TILE_LIB)
}
read_verilog $netlist
link_design $level
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
# In shift, scan_en is held at the registers' SE pins and free at the clock
# gates', so that the registers behind the gates are clocked
set gate_se_pins 0
if {$mode eq "shift"} {
    set gate_se_pins [hold_scan_en_at_registers "$level $mode $corner"]
}

# The tile ports that carry a chain or signature budget
set patterns {chain_so* chain_si* chain_ce* chain_se* sig_*}

# Give every chain_so port buffer one master
set swapped 0
if {$level eq "hubli_scc" && $port_buffer ne ""} {
    set master [get_lib_cells */$port_buffer]
    if {[llength $master] != 1} {
        puts "FAIL no single library cell $port_buffer"
        exit 1
    }
    foreach pin [get_pins u_tile*/chain_so*] {
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            if {[get_property [get_property $cell liberty_cell] is_buffer]} {
                replace_cell $cell $master
                incr swapped
            }
        }
    }
    if {$swapped == 0} {
        puts "FAIL no chain_so port buffer found"
        exit 1
    }
}

# Worst slack through each budgeted port or tile pin
proc worst {object check} {
    set value [get_property $object slack_$check]
    if {$value eq "" || abs($value) > 1e20} {
        return ""
    }
    return [format %.2f $value]
}
set table [open $out w]
puts $table "level\tmode\tcorner\tinstance\tport\tsetup\thold"
set count 0
if {$level eq "scc_tile"} {
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            puts $table [join [list $level $mode $corner - [get_full_name $port] \
                                   [worst $port max] [worst $port min]] "\t"]
            incr count
        }
    }
} else {
    set tiles {}
    foreach cell [get_cells u_tile*] {
        lappend tiles [get_full_name $cell]
    }
    foreach tile [lsort $tiles] {
        foreach pattern $patterns {
            foreach pin [get_pins $tile/$pattern] {
                puts $table [join [list $level $mode $corner $tile [get_property $pin lib_pin_name] \
                                       [worst $pin max] [worst $pin min]] "\t"]
                incr count
            }
        }
    }
}
close $table
if {$count == 0} {
    puts "FAIL no budgeted port read"
    exit 1
}
puts "budgets: $level $mode $corner: $count ports, $swapped port buffers set to '$port_buffer', scan_en free at $gate_se_pins clock gates"
