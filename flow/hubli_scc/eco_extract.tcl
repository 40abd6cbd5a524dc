# hubli_scc routed parasitics for the timing ECO

source flow/hubli_scc/load.tcl

# Extract as sign-off does, and keep the database as it was
# Extraction drops the router's patches, so this session writes no database.
# SPEF_OUT names the file when the stage extracts a later database.
set spef_out $build_dir/8_1_parasitics.spef
if {[info exists ::env(SPEF_OUT)]} {
    set spef_out $::env(SPEF_OUT)
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_out
puts "eco: parasitics written"
# NETLIST_OUT: the netlist as well, for flat sessions of both levels
if {[info exists ::env(NETLIST_OUT)]} {
    write_verilog $::env(NETLIST_OUT)
    puts "eco: netlist written"
}
