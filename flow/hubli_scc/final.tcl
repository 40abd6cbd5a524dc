# hubli_scc final database

source flow/hubli_scc/load.tcl

# Fill every free site of the rows, and tie the fill's supply pins by the
# database's rules (supply_connect.tcl: the power grid stage's, or the
# abstract swap's for a database read from DEF)
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the routed design before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: [llength [get_cells *]] instances written"
