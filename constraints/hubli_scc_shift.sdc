# hubli_scc scan shift constraints (ps, fF)

# Clocks
# The test clock controller drives one shift clock onto both clock ports,
# so a single clock is created on the two of them.
create_clock -name scan_clk -period 10000 [get_ports {mem_clk fab_clk}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Tile clock-to-output derate
# The path counts from the project's root, where the flow and sign-off
# read this file.
source constraints/hubli_scc_tile_derate.sdc

# Scan enable
# Hold scan_en high, because this mode covers only the shift itself.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# The views for chip integration are written with ::writing_views set,
# because write_timing_model would count the driver into every arc.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
# Port delays count from the mean clock arrival at the level's own
# registers. A session that reads the tiles' netlists flat
# (scripts/flat_load.tcl) defines own_mean_arrival, which leaves the tiles'
# registers out of the mean and out of the choice of reference register.
proc level_mean_arrival {clock} {
    if {[info commands ::own_mean_arrival] ne ""} {
        return [::own_mean_arrival $clock]
    }
    return [at_mean_arrival $clock]
}
set scan_outside [level_mean_arrival scan_clk]

# Data ports at 3.0 ns
set clocked_inputs [get_ports {chain_so_* stim_valid stim_data[*] resp_ready scan_in[*]}]
lappend clocked_inputs {*}[get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set clocked_outputs [all_outputs]
set_input_delay {*}$scan_outside -max 3000 $clocked_inputs
set_input_delay {*}$scan_outside -min 0 $clocked_inputs
set_output_delay {*}$scan_outside -max 3000 $clocked_outputs
set_output_delay {*}$scan_outside -min 0 $clocked_outputs

# Resets
# Bound each reset input to one mem_clk period and drop its hold check,
# because both resets are asynchronous and only enter the two-flop
# synchronizers of their own domain.
set reset_ports [get_ports {mem_rst_n fab_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
