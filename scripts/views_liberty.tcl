# Timing view at one corner

source scripts/hier_kit.tcl
set_thread_count $::env(THREADS)

# Read one corner only, so that the view's clock-to-output is that corner's
set corner $::env(VIEWS_CORNER)
set database $::env(VIEWS_DB)
need_file $database database
read_kit_corner $corner
foreach lib [string map [list CORNER $corner] $::env(VIEWS_BLOCK_LIBS)] {
    need_file $lib "block Liberty"
    read_liberty $lib
}
read_db $database
set name [[ord::get_db_block] getName]
read_spef $::env(VIEWS_SPEF)

# Read the SDC without port drivers, which the model would count into every arc
set ::clock_tree_built 1
set ::writing_views 1
read_sdc $::env(VIEWS_SDC)

# The tile's clock pin at the transition that the top's tree gives it, as
# in the tile flow's own views (flow/scc_tile/clock_pin.tcl). The top's
# clock ports stay at a zero transition, which the integration notes state.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
if {$name eq "scc_tile"} {
    source flow/scc_tile/clock_pin.tcl
    set_input_transition [dict get $clock_pin_transition $corner] [get_ports clk]
}

write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEWS_OUTPUT)
puts "views: $name $corner model in $::env(VIEWS_OUTPUT)"

# Derated input checks over the data transition (scripts/view_checks.tcl);
# scripts/view_patch.py puts them into the model
source scripts/view_checks.tcl
# VIEWS_CHECK_METHOD: search for the tile, vertex for the top (mk/views.mk)
view_checks [lsort -unique $clock_ports] {0 20 40 80 160} $::env(VIEWS_CHECKS) $::env(VIEWS_CHECK_METHOD)

# Derated clock-to-output window of every output
# The top derates the tile instances by this window's spread
# (constraints/hubli_scc_tile_derate.sdc), so the tile's view takes it as
# the tile flow's own view does. VIEWS_ARCS is empty for the top.
if {$::env(VIEWS_ARCS) ne ""} {
    source scripts/view_arcs.tcl
    view_arcs $::env(VIEWS_OUTPUT) $::env(VIEWS_SDC) $::env(VIEWS_SPEF) $::env(VIEWS_ARCS)
}
