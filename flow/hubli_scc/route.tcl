# hubli_scc detailed route

source flow/hubli_scc/load.tcl

# Route signals on M2 to M7, clocks from M4
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
# Stop after seven passes, or ROUTE_END_ITER + 1
# Runs 13 and 16 came down to about ten markers beside the head's M5 supply
# pairs after seven passes and then made no progress, at two to three
# minutes a pass. The ECO stage routes the nets that keep markers afresh.
set end_iter 6
if {[info exists ::env(ROUTE_END_ITER)]} {
    set end_iter $::env(ROUTE_END_ITER)
}
detailed_route -output_drc $build_dir/8_route_drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter $end_iter
write_db $build_dir/8_route.odb
