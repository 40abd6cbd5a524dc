# Own wires in an abstract's open pin strips, for both levels' abstracts
#
# An abstract leaves each pin layer open in a strip along the edges that
# have pins, so that the parent reaches the pins. The level's own router
# reaches some pins with a jog that lies in such a strip beside the pin
# shape; left out of the abstract, the parent's router runs a wire over it
# (top run 24: an LVS short at u_tile5's resp_data[24] jog and an M5
# spacing error at its scan_out_3 jog). write_abstract_lef with a bloat
# factor of 0 names every such shape as drawn; its default factor merges
# neighbouring shapes of different nets (on tile run 20 one M5 rectangle of
# 118.2 by 0.65 um along the north edge over 519 nets' pins and jogs,
# which commits 7dd5776 and 0cb3fe4 read as one shape). A shape that
# overlaps a pin shape of its layer is that pin's own wire, since the level
# is clean, and its part inside the strips joins the pin's geometry (top
# run 26: an obstruction over
# scan_in[5]'s own jog left eight end-of-line markers that the router
# could not clear). Any other
# shape is blocked across the strip's whole depth in its own span along
# the edge, unless a pin of its layer shares that span inside the strip,
# where it is blocked as drawn, which leaves every pin's span open.

# Every RECT of a LEF text as {layer x1 y1 x2 y2 pin}, pin empty outside
# a PIN section
proc abstract_lef_rects {text} {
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

# Sort the own shapes of an unbloated abstract (its LEF text) against the
# strips, each {layer x1 y1 x2 y2 axis} in um, axis x for a strip along a
# north or south edge and y for one along a west or east edge. Return
# {obstruction text, dict of pin -> own shapes, shapes blocked}.
proc abstract_strip_shapes {shapes strips} {
    set obs_at [string first "  OBS\n" $shapes]
    if {$obs_at < 0} {
        error "abstract: no OBS section in the tool's unbloated LEF"
    }
    set pin_rects [abstract_lef_rects [string range $shapes 0 $obs_at]]
    set strip_layers [lsort -unique [lmap strip $strips {lindex $strip 0}]]
    set obs ""
    set blocked 0
    set pin_extras {}
    foreach rect [abstract_lef_rects [string range $shapes $obs_at end]] {
        lassign $rect layer x1 y1 x2 y2
        if {$layer ni $strip_layers} continue
        set own ""
        foreach pin $pin_rects {
            lassign $pin pin_layer px1 py1 px2 py2 pin_name
            if {$pin_layer eq $layer && $px1 < $x2 && $px2 > $x1 && $py1 < $y2 && $py2 > $y1} {
                set own $pin_name
                break
            }
        }
        if {$own ne ""} {
            # The part inside the strips alone: the rest lies under the
            # level's obstructions, where the parent cannot reach it
            foreach strip $strips {
                lassign $strip strip_layer sx1 sy1 sx2 sy2
                if {$strip_layer ne $layer} continue
                set cx1 [expr {max($x1, $sx1)}]
                set cy1 [expr {max($y1, $sy1)}]
                set cx2 [expr {min($x2, $sx2)}]
                set cy2 [expr {min($y2, $sy2)}]
                if {$cx1 < $cx2 && $cy1 < $cy2} {
                    dict lappend pin_extras $own [list $layer $cx1 $cy1 $cx2 $cy2]
                }
            }
            continue
        }
        foreach strip $strips {
            lassign $strip strip_layer sx1 sy1 sx2 sy2 axis
            if {$strip_layer ne $layer} continue
            if {$y2 <= $sy1 || $y1 >= $sy2 || $x2 <= $sx1 || $x1 >= $sx2} continue
            # Across the strip, unless a pin of the layer shares the span
            set shared 0
            foreach pin $pin_rects {
                lassign $pin pin_layer px1 py1 px2 py2
                if {$pin_layer ne $layer || $px1 >= $sx2 || $px2 <= $sx1 || $py1 >= $sy2 || $py2 <= $sy1} continue
                if {($axis eq "x" && $px1 < $x2 && $px2 > $x1) || ($axis eq "y" && $py1 < $y2 && $py2 > $y1)} {
                    set shared 1
                    break
                }
            }
            if {$axis eq "x"} {
                set box [list $x1 [expr {$shared ? max($y1, $sy1) : $sy1}] $x2 [expr {$shared ? min($y2, $sy2) : $sy2}]]
            } else {
                set box [list [expr {$shared ? max($x1, $sx1) : $sx1}] $y1 [expr {$shared ? min($x2, $sx2) : $sx2}] $y2]
            }
            append obs [format "    LAYER %s ;\n      RECT %.3f %.3f %.3f %.3f ;\n" $layer {*}$box]
            incr blocked
        }
    }
    return [list $obs $pin_extras $blocked]
}

# Add the pins' own shapes to the first PORT of each pin in a LEF text, and
# return {LEF text, shapes added}
proc abstract_add_pin_shapes {lef pin_extras} {
    set added 0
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
            incr added
        }
        set lef "[string range $lef 0 [expr {$insert - 1}]]$text[string range $lef $insert end]"
    }
    return [list $lef $added]
}
