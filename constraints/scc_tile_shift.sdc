# scc_tile scan shift mode

source /opt/signoff/sdc.tcl

# Scan shift clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift enable
# The test clock controller holds scan_en high for the whole shift, so every
# scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
# The views for the top are written with ::writing_views set, because
# write_timing_model would count the driver into every arc.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
# Leave the loads out of the views as well, since write_timing_model
# builds them into every output arc and the top adds its own.
if {![info exists ::writing_views] || !$::writing_views} {
    set_load 4 [all_outputs]
    # The signature outputs drive long wires at the top (flat timing, run 4)
    set_load 21 [get_ports sig_*]
}

set outside [at_mean_arrival scan_clk]

# Every port at 3.0 ns
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Chain ports carry the same hold margin as in func, since both modes share
# the top's tree (document Tile port budgets, section Clock window at the
# chain ports)
set_input_delay {*}$outside -min -12 [get_ports chain_so*]
set_output_delay {*}$outside -min -16 [get_ports {chain_si* chain_ce chain_se}]
