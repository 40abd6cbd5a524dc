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
