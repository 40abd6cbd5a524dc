# hubli_scc final database

source flow/hubli_scc/load.tcl

# Fill every free site of the rows, and tie every supply pin by the power
# grid stage's rules, given again here: a database read from DEF
# (tile_abstract_swap.tcl) holds no global connection rule, and run 26c's
# final database left 136,128 supply pins on no net (sign-off's IR check
# could not count 12,054 cells' current)
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Save the routed design before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: [llength [get_cells *]] instances written"
