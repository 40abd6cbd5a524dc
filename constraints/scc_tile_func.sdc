# scc_tile functional mode

source /opt/signoff/sdc.tcl

# Memory clock
create_clock -name mem_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks mem_clk]
set_clock_uncertainty -hold 8 [get_clocks mem_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
# scan_en is low in functional streaming and in at-speed capture. The test
# clock controller changes it only while the clocks are stopped, so it is
# held here and its shift value is timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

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

set outside [at_mean_arrival mem_clk]

# Chain interface
# The top keeps each tile's band registers within -10 to +6 ps of its own
# mean arrival at SS, TT and FF, and flat timing reads the tile's hold up to
# 6 ps worse than the tile alone. The derivation is in the document Tile
# port budgets, section Clock window at the chain ports.
set chain_in [get_ports chain_so*]
set chain_out [get_ports {chain_si* chain_ce chain_se}]
set_input_delay {*}$outside -max 705 $chain_in
set_input_delay {*}$outside -min -12 $chain_in
set_output_delay {*}$outside -max 710 $chain_out
set_output_delay {*}$outside -min -16 $chain_out

# Stream and sideband towards the spine
# The signature outputs drive the top's long wires into the spine's select
# logic: their budget and load are taken from the flat path.
set spine_in [get_ports {stim_valid stim_data* cfg_* rst_n}]
set spine_out [get_ports {resp_valid resp_data*}]
set sig_out [get_ports sig_*]
set_input_delay {*}$outside -max 320 $spine_in
set_input_delay {*}$outside -min 0 $spine_in
set_output_delay {*}$outside -max 280 $spine_out
set_output_delay {*}$outside -min 0 $spine_out
set_output_delay {*}$outside -max 690 $sig_out
set_output_delay {*}$outside -min 0 $sig_out

# Scan ports at half the period
set scan_in [get_ports {scan_en scan_in*}]
set scan_out [get_ports scan_out*]
set_input_delay {*}$outside -max 500 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 500 $scan_out
set_output_delay {*}$outside -min 0 $scan_out
