# hubli_scc detailed route

source flow/hubli_scc/load.tcl

# Route signals on M2 to M7, clocks from M4
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
# Route until no marker is left, or stop after ROUTE_END_ITER + 1 passes
# Runs 13 and 16 came down to about ten markers beside the head's M5 supply
# pairs after seven passes and then made no progress, at two to three
# minutes a pass, so the route was bounded to seven passes. The head pack
# of run 21 keeps each FIFO bit together, and that run reached no marker on
# its seventh pass, so the bound is gone. ROUTE_END_ITER stays for trials.
set end_iter_args {}
if {[info exists ::env(ROUTE_END_ITER)]} {
    set end_iter_args [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
detailed_route -output_drc $build_dir/8_route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$end_iter_args
write_db $build_dir/8_route.odb
