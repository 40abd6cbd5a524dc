# hubli_scc supply connection rules stated again on a database that lacks them
#
# Databases that descend from a routed top moved onto a new tile abstract by
# tile_abstract_swap.tcl before commit dd3ecb8 hold no supply connection
# rule: that swap read the design from DEF and stated none, and the final
# stage then stated them itself. Since dd3ecb8 the swap states them and the
# final stage applies the database's rules, which for such a database leaves
# the fill's supply pins on no net (the final stage fails on that). Runs 26e
# and 26f descend from run 26c's swap of commit 37f11af; this script gives
# their last ECO database the rules of supply_connect.tcl, as a swap of
# today's flow would have.
#
# STAGE_INPUT: the database; SUPPLY_OUT: where to write it

read_db $::env(STAGE_INPUT)
source flow/hubli_scc/supply_connect.tcl
write_db $::env(SUPPLY_OUT)
puts "supply restate: rules stated, $::env(SUPPLY_OUT) written"
