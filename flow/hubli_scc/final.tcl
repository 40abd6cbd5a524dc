# hubli_scc final database

source flow/hubli_scc/load.tcl

# Fill every free site of the rows, and tie the fill's supply pins by the
# database's rules (supply_connect.tcl: the power grid stage's, or the
# abstract swap's for a database read from DEF)
filler_placement $fill_cells
global_connect
check_placement -verbose

# Fail on a supply pin left on no net: a database that holds no connection
# rule gets only a warning from global_connect (ODB-0378), and run 26e's
# first final database, from a chain that began with a swap of commit
# 37f11af, left every filler's supply pins open that way
set open_supply 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
if {$open_supply} {
    error "final: $open_supply supply pins on no net; the database holds no supply connection rule (supply_connect.tcl; supply_restate.tcl states it on an earlier database)"
}

# Save the routed design before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: [llength [get_cells *]] instances written"
