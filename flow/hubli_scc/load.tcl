# hubli_scc session setup

source flow/hubli_scc/config.tcl
set_thread_count $thread_count

# Read timing views by corner
# Silence the kit's known Liberty warnings, because the FF libraries are a
# newer release whose XOR and half-adder arcs differ in type from the SS ones.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

# Read the tile's timing views, which only the timing stages need
# The floorplan stages also run from the placed tile's abstract alone, as
# they do in continuous integration.
set tile_timed 1
foreach corner {slow fast} {
    set lib [dict get $tile_libs $corner]
    if {[file exists $lib]} {
        read_liberty -corner $corner $lib
    } else {
        set tile_timed 0
    }
}
if {!$tile_timed} {
    puts "note: no scc_tile Liberty in $tile_views, so paths through the tiles are not timed"
}

# Read the previous stage, or the kit and tile abstracts
if {[info exists ::env(STAGE_INPUT)] && $::env(STAGE_INPUT) ne ""} {
    read_db $::env(STAGE_INPUT)
    # A database written before a kit library joined cell_lefs (SLVT, for
    # top run 26e) gets it here
    foreach lef $cell_lefs {
        if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
            read_lef -library $lef
            puts "note: added [file tail $lef] to the database's libraries"
        }
    }
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $tile_lef
}

# Set wire parasitics
source $platform_dir/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, because the platform
# leaves them at zero and the drop analysis then stops.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
set_dont_use $dont_use

# Spread the clock cells east of the head
# The tree's balance chains stand at the pins they delay, so up to a hundred
# BUFx12f cells packed the spine's middle around clkbuf_0_mem_clk, where the
# top's own drop on VSS reached its 1.8% share. Each clock cell is padded by
# its own width, so the legalizer spreads the chains over twice the rows.
proc pad_clock_cells {} {
    global head_width
    set block [ord::get_db_block]
    set head_edge [expr {([[$block getCoreArea] xMin] + $head_width * [$block getDbUnitsPerMicron])}]
    set padded {}
    foreach inst [$block getInsts] {
        if {![string match {clock_*} [$inst getName]] && ![string match {clk*} [$inst getName]]} continue
        if {[[$inst getMaster] isBlock] || [lindex [$inst getLocation] 0] < $head_edge} continue
        lappend padded [$inst getName]
    }
    if {[llength $padded]} {
        set_placement_padding -instances $padded -left 9 -right 9
    }
    return [llength $padded]
}

# Legalize with the fixed port buffers free to move
# The resizer may widen a port buffer in place, and the legalizer moves no
# fixed cell, so the port buffers are freed for it and fixed again after.
proc legalize {} {
    set port_buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$inst isFixed] && ![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
            lappend port_buffers $inst
            $inst setPlacementStatus PLACED
        }
    }
    pad_clock_cells
    detailed_placement
    foreach inst $port_buffers {
        $inst setPlacementStatus FIRM
    }
    return [llength $port_buffers]
}

# Read a routed stage's wires and a mode's constraints as sign-off reads them
# The wires are read for each corner by name: read once without a corner,
# they gave the FF corner's delays about 3% short (-10.7 ps of hold at FF on
# a chain_so input, against -4.6 ps in a session that holds the FF corner
# alone and -4.1 ps in sign-off; -4.1 ps when read for each corner). The
# wires come before the SDC, because the SDC picks the reference register of
# each port budget from the clock arrivals that it measures: without wires
# it picks a register that the wires then move away from the mean, and every
# port path's slack moves by that offset. After the SDC they are read again,
# as sign-off does, because a timer that has been asked for an arrival keeps
# each net's reduced model, which a later load does not reach.
proc read_timing {sdc spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    read_sdc $sdc
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set_propagated_clock [all_clocks]
}

# Report where each port budget's reference register stands
# The SDC picks one register for both corners, the one whose latency lies
# nearest the mean at its worse corner; sign-off holds one corner a session
# and picks the register nearest that corner's mean. The figures are the
# picked register's offset from each corner's mean and the nearest
# register's offset at that corner alone, in ps; their difference is what
# the session's port slacks differ from sign-off's by.
proc report_port_reference {label} {
    foreach clock [all_clocks] {
        if {[$clock is_virtual]} continue
        set clock_name [get_name $clock]
        lassign [::clock_arrival::measure $clock_name] name pins means
        if {![dict size $means]} {
            puts "$label: port reference of $clock_name: no propagated latency"
            continue
        }
        set picked [lindex [at_mean_arrival $clock_name] 3]
        set line "$label: port reference of $clock_name at [get_full_name $picked]"
        dict for {corner mean} $means {
            set nearest 1e9
            dict for {pin corners} $pins {
                if {[dict exists $corners $corner]} {
                    set off [expr {[dict get $corners $corner] - $mean}]
                    if {abs($off) < abs($nearest)} {
                        set nearest $off
                    }
                }
            }
            set own [expr {[dict get [dict get $pins $picked] $corner] - $mean}]
            append line [format ", %s %+.2f ps from the mean (nearest register %+.2f)" $corner \
                             [sta::time_sta_ui $own] [sta::time_sta_ui $nearest]]
        }
        puts $line
    }
}

# Keep every cell between an input port and the cell that it serves
# The chain pads and balances set the chain_so port buffers and the pair
# buffers in front of them, and the hold repairs the buffers on the other
# input paths, to the window between setup at SS and hold at FF; a setup
# repair after them would size them up and spend their hold. A kept cell is
# a buffer, inverter or delay cell on the way from an input port, other
# than a clock port, to the first cell of any other kind. Returns the cells
# that were not kept before, for release_port_inputs.
proc keep_port_inputs {label} {
    set block [ord::get_db_block]
    set cells {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        if {[$bterm getName] in {mem_clk fab_clk}} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|HB|INV)[^_]*_ASAP7_75t_} [[$inst getMaster] getName]] || [dict exists $cells $inst]} continue
                dict set cells $inst 1
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    if {![dict size $cells]} {
        error "$label: no cell found between an input port and the cell that it serves"
    }
    set kept {}
    foreach inst [dict keys $cells] {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    puts "$label: [dict size $cells] cells between input ports and the cells that they serve kept, [llength $kept] of them newly"
    return $kept
}
proc release_port_inputs {kept} {
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
}
