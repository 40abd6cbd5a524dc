# hubli_scc abstract view

read_db $::env(STAGE_INPUT)
set output $::env(OUTPUT)
set block [ord::get_db_block]
set design [$block getName]
write_abstract_lef -bloat_occupied_layers $output.full

# Find the pin layers of each edge and how deep their pins reach
# The tool blocks every occupied layer whole, over the pins too, so its
# obstructions are replaced. A signal layer stays open in a strip along each
# edge where it has pins, and M9 stays open over the bump pads, so that
# chip integration reaches every pin from outside.
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strip_margin [expr {round(0.1 * $units)}]
array set depth {}
set pads {}
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                lappend pads [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            foreach {edge touches reach} [list \
                    west [expr {[$box xMin] <= [$die xMin]}] [expr {[$box xMax] - [$die xMin]}] \
                    east [expr {[$box xMax] >= [$die xMax]}] [expr {[$die xMax] - [$box xMin]}] \
                    south [expr {[$box yMin] <= [$die yMin]}] [expr {[$box yMax] - [$die yMin]}] \
                    north [expr {[$box yMax] >= [$die yMax]}] [expr {[$die yMax] - [$box yMin]}]] {
                if {!$touches} continue
                set key $layer,$edge
                if {![info exists depth($key)] || $reach > $depth($key)} {
                    set depth($key) $reach
                }
            }
        }
    }
}

# Block each routing layer less its pin strips and pads
set obs "  OBS\n"
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set region [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach edge {west east south north} {
        if {![info exists depth($layer,$edge)]} continue
        set reach [expr {$depth($layer,$edge) + $strip_margin}]
        switch $edge {
            west { set cut [list [$die xMin] [$die yMin] [expr {[$die xMin] + $reach}] [$die yMax]] }
            east { set cut [list [expr {[$die xMax] - $reach}] [$die yMin] [$die xMax] [$die yMax]] }
            south { set cut [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $reach}]] }
            north { set cut [list [$die xMin] [expr {[$die yMax] - $reach}] [$die xMax] [$die yMax]] }
        }
        set region [odb::subtractSet $region [odb::newSetFromRect {*}$cut]]
        lappend open_layers "$layer $edge"
    }
    foreach pad $pads {
        if {[lindex $pad 0] eq $layer} {
            set region [odb::subtractSet $region [odb::newSetFromRect {*}[lrange $pad 1 end]]]
        }
    }
    append obs "    LAYER $layer ;\n"
    foreach rect [odb::getRectangles $region] {
        append obs [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
                        [expr {double([$rect xMin]) / $units}] [expr {double([$rect yMin]) / $units}] \
                        [expr {double([$rect xMax]) / $units}] [expr {double([$rect yMax]) / $units}]]
    }
}

# Block the top's own wires inside the open strips, or add them to their
# pins, as the tile's abstract does (flow/common/abstract_strips.tcl)
source [file join [file dirname [info script]] .. common abstract_strips.tcl]
set strips {}
foreach key [lsort [array names depth]] {
    lassign [split $key ,] layer edge
    set reach [expr {double($depth($key) + $strip_margin) / $units}]
    set x1 [expr {double([$die xMin]) / $units}]
    set y1 [expr {double([$die yMin]) / $units}]
    set x2 [expr {double([$die xMax]) / $units}]
    set y2 [expr {double([$die yMax]) / $units}]
    switch $edge {
        west { lappend strips [list $layer $x1 $y1 [expr {$x1 + $reach}] $y2 y] }
        east { lappend strips [list $layer [expr {$x2 - $reach}] $y1 $x2 $y2 y] }
        south { lappend strips [list $layer $x1 $y1 $x2 [expr {$y1 + $reach}] x] }
        north { lappend strips [list $layer $x1 [expr {$y2 - $reach}] $x2 $y2 x] }
    }
}
write_abstract_lef -bloat_factor 0 $output.shapes
set source [open $output.shapes]
set shapes [read $source]
close $source
file delete $output.shapes
lassign [abstract_strip_shapes $shapes $strips] strip_obs pin_extras strip_blocks
append obs $strip_obs
append obs "  END\n"

# Splice them into the tool's LEF
set source [open $output.full]
set lef [read $source]
close $source
set start [string first "  OBS\n" $lef]
set end [string first "  END\nEND $design" $lef]
if {$start < 0 || $end < 0} {
    error "abstract: no OBS section in the tool's LEF"
}
set lef [string replace $lef $start [expr {$end + 5}] $obs]
lassign [abstract_add_pin_shapes $lef $pin_extras] lef pin_shapes
set target [open $output w]
puts -nonewline $target $lef
close $target
file delete $output.full
puts "abstract: $output, [format %.3f [expr {double([$die dx]) / $units}]] x [format %.3f [expr {double([$die dy]) / $units}]] um"
puts "abstract: open strips on [join $open_layers {, }], [llength $pads] supply pads open on M9"
puts "abstract: $strip_blocks top shapes blocked in the pin strips, $pin_shapes pins' own shapes added to their pins"
