# hubli_scc supply connection rules
#
# Every supply pin of every instance joins VDD or VSS. The rules live in
# the database, so that a later global_connect (the final stage's, after
# the fill) ties new cells too. The power grid stage states them first; a
# database read from DEF holds none, so tile_abstract_swap.tcl states them
# again (run 26c's final database left 136,128 supply pins on no net).

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
