# scc_tile abstract view

source [file join [file dirname [info script]] common.tcl]

read_db $::env(STAGE_INPUT)
set output $::env(OUTPUT)
write_abstract_lef -bloat_occupied_layers $output.full

# Block M1 to M5 over the tile, and M6 only at its straps
# The tool blocks every occupied layer whole, M6 included, so its
# obstructions are replaced. The M6 straps are the supply pins and block
# their own tracks. M3 and M5 stay open along the north and south edges,
# where the signal pins are reached from outside.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $units}]
set height [expr {double([[$block getDieArea] dy]) / $units}]
set strip [expr {$pin_depth + 0.1}]
set obs "  OBS\n"
foreach layer {M1 M2 M3 M4 M5} {
    set bottom [expr {$layer in {M3 M5} ? $strip : 0}]
    set top [expr {$layer in {M3 M5} ? $height - $strip : $height}]
    append obs [format "    LAYER %s ;\n      RECT 0 %.3f %.3f %.3f ;\n" $layer $bottom $width $top]
}

# Block the tile's own wires inside the open strips, or add them to their
# pins (flow/common/abstract_strips.tcl)
source [file join [file dirname [info script]] .. common abstract_strips.tcl]
write_abstract_lef -bloat_factor 0 $output.shapes
set source [open $output.shapes]
set shapes [read $source]
close $source
file delete $output.shapes
set strips {}
foreach layer {M3 M5} {
    lappend strips [list $layer 0 0 $width $strip x] [list $layer 0 [expr {$height - $strip}] $width $height x]
}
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

# Add the pins' own wires to their first port
lassign [abstract_add_pin_shapes $lef $pin_extras] lef pin_shapes
set target [open $output w]
puts -nonewline $target $lef
close $target
file delete $output.full
puts "abstract: $output, [format %.3f $width] x [format %.3f $height] um, M6 open between the straps, $strip_blocks tile shapes blocked in the pin strips, $pin_shapes pins' own shapes added to their pins"
