# hubli_scc: carry a routed top database over to a new tile abstract

# A top routed on one tile abstract keeps that abstract's pins and
# obstructions in its database, and the later stages and sign-off read
# them from there. When the abstract changes after the top was routed (top
# run 26: the abstract of commit 0cb3fe4 adds the tile's own wires that
# overlap a pin to that pin, where commit 7dd5776 blocked them), this
# script moves the routed top onto the new abstract without placing or
# routing it again: the first session writes the database as DEF, the
# second reads the kit, the new tile LEF (TILE_VIEWS) and that DEF into a
# fresh database. It changes no cell, wire or pin of the top.
#
# The DEF leaves out what the database alone holds: dont-touch marks, which
# every stage sets and clears itself, the router's pin access points, which
# the next routing recomputes, and the global route guides, which the
# script carries over as a guide file (write_guides, read_guides): without
# them the next stage's incremental global route has no route for any net,
# and the resizer stopped on the first net it repaired (RSZ-0074 on the
# first start of run 26c). The instance, net, wire and guide counts are
# compared across the two sessions, and a difference stops the script.
#
#   SWAP_STEP=write STAGE_INPUT=old.odb SWAP_DEF=x.def openroad ... this
#   SWAP_STEP=read TILE_VIEWS=new SWAP_DEF=x.def SWAP_OUT=new.odb openroad ... this

proc swap_counts {} {
    set block [ord::get_db_block]
    set wires 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr wires
        }
    }
    set guides 0
    foreach net [$block getNets] {
        incr guides [llength [$net getGuides]]
    }
    return [list [llength [$block getInsts]] [llength [$block getNets]] $wires [llength [$block getBTerms]] $guides]
}

set step $::env(SWAP_STEP)
set def_file $::env(SWAP_DEF)
if {$step eq "write"} {
    source flow/hubli_scc/load.tcl
    write_def $def_file
    write_guides $def_file.guides
    set out [open $def_file.counts w]
    puts $out [swap_counts]
    close $out
    puts "swap: written as $def_file: instances, nets, routed nets, ports, guides [swap_counts]"
} elseif {$step eq "read"} {
    # The kit and the new abstract alone: load.tcl's timing setup needs a
    # linked design, which the DEF makes
    source flow/hubli_scc/config.tcl
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $tile_lef
    read_def $def_file
    read_guides $def_file.guides
    # The DEF holds no global connection rule: the power grid stage's are
    # given again, so that the final stage's connection of its fill works
    source flow/hubli_scc/supply_connect.tcl
    set in [open $def_file.counts]
    set before [string trim [read $in]]
    close $in
    set after [swap_counts]
    if {$before ne $after} {
        error "swap: counts differ across the DEF: before $before, after $after"
    }
    set tile [[ord::get_db] findMaster scc_tile]
    puts "swap: tile abstract $tile_lef: [llength [$tile getObstructions]] obstruction shapes"
    write_db $::env(SWAP_OUT)
    puts "swap: written $::env(SWAP_OUT), counts $after"
} else {
    error "swap: SWAP_STEP is write or read"
}
