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

# Block the tile's own wires inside the open strips
# The tile's router reaches some pins with a jog that lies in the strips
# beside the pin shape. Left out of the abstract, the top's router ran a
# wire over two of them on top run 24: an LVS short from a spine net to
# u_tile5's resp_data[24] jog (tile x = 66.11 um) and an M5 spacing error
# at its scan_out_3 jog (x = 56.27 um). The tool's abstract without bloat
# names each such shape; each is blocked across the whole strip depth in
# its own columns, which leaves every pin's column open.
write_abstract_lef $output.shapes
set source [open $output.shapes]
set shapes [read $source]
close $source
file delete $output.shapes
proc lef_rects {text} {
    set rects {}
    set layer ""
    set pin ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            lappend rects [list $layer $x1 $y1 $x2 $y2 $pin]
        }
    }
    return $rects
}
set obs_at [string first "  OBS\n" $shapes]
if {$obs_at < 0} {
    error "abstract: no OBS section in the tool's unbloated LEF"
}
set pin_rects [lef_rects [string range $shapes 0 $obs_at]]
set strip_blocks 0
# A tile shape that overlaps a pin shape of its layer is that pin's own
# wire, since the tile is clean: it joins the pin's geometry instead of the
# obstructions. On top run 26 an obstruction over scan_in[5]'s own jog
# (M5, tile x = 78.77 um, 0.144 to 0.227 um from the south edge, beyond
# the pin's 0.2 um) left eight end-of-line markers against the top's wires
# to that pin on u_tile0 to u_tile3, which the router could not clear.
set pin_extras {}
foreach rect [lef_rects [string range $shapes $obs_at end]] {
    lassign $rect layer x1 y1 x2 y2
    if {$layer ni {M3 M5}} continue
    set own ""
    foreach pin $pin_rects {
        lassign $pin pin_layer px1 py1 px2 py2 pin_name
        if {$pin_layer eq $layer && $px1 < $x2 && $px2 > $x1 && $py1 < $y2 && $py2 > $y1} {
            set own $pin_name
            break
        }
    }
    if {$own ne ""} {
        dict lappend pin_extras $own [list $layer $x1 $y1 $x2 $y2]
        continue
    }
    foreach {low high} [list 0 $strip [expr {$height - $strip}] $height] {
        if {$y2 <= $low || $y1 >= $high} continue
        # Across the strip, unless a pin of the layer shares the column
        set from $low
        set to $high
        foreach pin $pin_rects {
            lassign $pin pin_layer px1 py1 px2 py2
            if {$pin_layer eq $layer && $px1 < $x2 && $px2 > $x1 && $py1 < $high && $py2 > $low} {
                set from [expr {max($y1, $low)}]
                set to [expr {min($y2, $high)}]
                break
            }
        }
        append obs [format "    LAYER %s ;\n      RECT %.3f %.3f %.3f %.3f ;\n" $layer $x1 $from $x2 $to]
        incr strip_blocks
    }
}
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
set pin_shapes 0
dict for {pin rects} $pin_extras {
    set at [string first "  PIN $pin\n" $lef]
    if {$at < 0} {
        error "abstract: no pin $pin in the tool's LEF"
    }
    set port [string first "    PORT\n" $lef $at]
    if {$port < 0} {
        error "abstract: pin $pin has no PORT"
    }
    set insert [expr {$port + [string length "    PORT\n"]}]
    set text ""
    foreach rect $rects {
        lassign $rect layer x1 y1 x2 y2
        append text [format "      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;\n" $layer $x1 $y1 $x2 $y2]
        incr pin_shapes
    }
    set lef "[string range $lef 0 [expr {$insert - 1}]]$text[string range $lef $insert end]"
}
set target [open $output w]
puts -nonewline $target $lef
close $target
file delete $output.full
puts "abstract: $output, [format %.3f $width] x [format %.3f $height] um, M6 open between the straps, $strip_blocks tile shapes blocked in the pin strips, $pin_shapes pins' own shapes added to their pins"
