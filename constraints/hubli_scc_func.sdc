# hubli_scc functional constraints (ps, fF)

# Clocks
create_clock -name mem_clk -period 1000 [get_ports mem_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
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
# Hold scan_en low, because functional streaming and at-speed capture both
# run with the chains in their capture position.
set_case_analysis 0 [get_ports scan_en]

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
set mem_outside [level_mean_arrival mem_clk]
set fab_outside [level_mean_arrival fab_clk]

# Chain interface, mem_clk
set chain_inputs [get_ports {chain_so_*}]
set chain_outputs [get_ports {chain_si_* chain_ce_* chain_se_*}]
set_input_delay {*}$mem_outside -max 650 $chain_inputs
set_input_delay {*}$mem_outside -min 0 $chain_inputs
set_output_delay {*}$mem_outside -max 650 $chain_outputs
set_output_delay {*}$mem_outside -min 0 $chain_outputs

# Stimulus and response streams, mem_clk
set stream_inputs [get_ports {stim_valid stim_data[*] resp_ready}]
set stream_outputs [get_ports {stim_ready resp_valid resp_data[*]}]
set_input_delay {*}$mem_outside -max 450 $stream_inputs
set_input_delay {*}$mem_outside -min 0 $stream_inputs
set_output_delay {*}$mem_outside -max 450 $stream_outputs
set_output_delay {*}$mem_outside -min 0 $stream_outputs

# AHB-Lite, fab_clk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_outside -max 900 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 900 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Scan ports at half the period of their chain's clock
set mem_scan_inputs {}
set mem_scan_outputs {}
for {set chain 0} {$chain < 72} {incr chain} {
    lappend mem_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend mem_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$mem_outside -max 500 $mem_scan_inputs
set_input_delay {*}$mem_outside -min 0 $mem_scan_inputs
set_output_delay {*}$mem_outside -max 500 $mem_scan_outputs
set_output_delay {*}$mem_outside -min 0 $mem_scan_outputs
set_input_delay {*}$fab_outside -max 1000 [get_ports {scan_in[72]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[72]}]
set_output_delay {*}$fab_outside -max 1000 [get_ports {scan_out[72]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[72]}]

# Resets
# Bound each reset input to one mem_clk period and drop its hold check,
# because both resets are asynchronous and only enter the two-flop
# synchronizers of their own domain.
set reset_ports [get_ports {mem_rst_n fab_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings between mem_clk and fab_clk
# Bound every mem_clk to fab_clk path to one mem_clk period and drop its
# hold check, because the clocks are asynchronous. These paths are the
# synchronizers of the memory reset state and of the CTRL and signature
# acknowledges, and the signature snapshot with its status bit, which hold
# from the acknowledge toggle until the next request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks fab_clk]

# Bound every fab_clk to mem_clk path to one mem_clk period and drop its
# hold check, because the clocks are asynchronous. These paths are the
# synchronizers of the CTRL and signature requests, and the CTRL value and
# tile index, which hold from the request toggle until its acknowledge. The
# bound keeps them ahead of the request, which takes at least one more
# mem_clk edge through its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks mem_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks mem_clk]
