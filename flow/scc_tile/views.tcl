# scc_tile timing view at one corner

source [file join [file dirname [info script]] common.tcl]
source scripts/view_checks.tcl
source scripts/view_arcs.tcl

# Read one corner only, so that the view's clock-to-output is that corner's
set corner $::env(CORNER)
set ::clock_tree_built 1
set ::writing_views 1
read_kit $corner 0
read_db $::env(STAGE_INPUT)
read_spef $build_dir/final.spef
read_sdc constraints/scc_tile_func.sdc

# Clock transition at the tile's clock pin
# The view's insertion, clock-to-output and checks follow the transition at
# clk, which is zero unless set.
source [file join [file dirname [info script]] clock_pin.tcl]
set clock_transition [dict get $clock_pin_transition $corner]
set_input_transition $clock_transition [get_ports clk]

write_timing_model -library_name scc_tile_$corner -cell_name $design $::env(OUTPUT)
puts "views: $::env(OUTPUT) at a clock transition of $clock_transition ps"

# Derated checks at the data transitions of the top's port buffers
view_checks {clk} {0 20 40 80 160} $::env(CHECKS)

# Derated clock-to-output window of every output
view_arcs $::env(OUTPUT) constraints/scc_tile_func.sdc $build_dir/final.spef $::env(ARCS)
