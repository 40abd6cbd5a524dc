# Tile clock insertion

source flow/scc_tile/common.tcl

# Read the routed tile with its extracted wires at each corner
set ::clock_tree_built 1
set ::writing_views 1
read_kit {SS TT FF} 0
read_db $build_dir/final.odb
# Read the wires for each corner by name: read once without a corner, they
# gave the TT and FF means 2.7 and 5.3 ps short on tile run 20 (128.9 and
# 97.3 ps against 131.6 and 102.6 ps)
foreach corner {SS TT FF} {
    read_spef -corner $corner $build_dir/final.spef
}
read_sdc constraints/scc_tile_func.sdc

# Report the mean register arrival after the clock pin, at the clock pin's
# transition of each corner, as the tile's views are written
source flow/scc_tile/clock_pin.tcl
foreach corner {SS TT FF} {
    set_input_transition [dict get $clock_pin_transition $corner] [get_ports clk]
    puts [format "tile insertion: %s mean %.1f ps at a clock transition of %s ps" $corner \
              [mean_clock_arrival mem_clk $corner] [dict get $clock_pin_transition $corner]]
}
