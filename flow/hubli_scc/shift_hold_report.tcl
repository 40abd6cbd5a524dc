# hubli_scc shift hold of one database on its global routes: a report, not a stage
#
# STAGE_INPUT=<database> BUILD_DIR=<folder> SYNTH_NETLIST=<unused> TILE_VIEWS=<tile views>
#     openroad -no_init -no_splash -threads 4 -exit flow/hubli_scc/shift_hold_report.tcl
# reads the database and its global routes as the shift hold stage does,
# reports the worst shift hold with scan_en held and with it free, the
# register data pins that only the free scan_en times and the worst hold
# over them, and the five worst hold paths into those pins at the fast
# corner into BUILD_DIR/shift_hold_report.rpt. It compares the database of
# a shift hold stage that held scan_en with one that frees it.

source flow/hubli_scc/load.tcl
set ::clock_tree_built 1
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
source flow/hubli_scc/shift_scan_en.tcl
set gated_pins [shift_free_scan_en "shift hold report"]
report_worst_slack -max -digits 1
report_checks -path_delay min -corner fast -to $gated_pins -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > $build_dir/shift_hold_report.rpt
puts "shift hold report: paths into the gated registers in $build_dir/shift_hold_report.rpt"
