# Run shift_free_scan_en on one small netlist (SHIFT_GATE_NETLIST) in a
# shift-like session that holds scan_en at 1

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $kit/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
read_liberty $kit/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
read_verilog $::env(SHIFT_GATE_NETLIST)
link_design [file rootname [file tail $::env(SHIFT_GATE_NETLIST)]]
create_clock -name scan_clk -period 10000 [get_ports clk]
set_input_delay 0 -clock scan_clk [get_ports {d en}]
set_output_delay 0 -clock scan_clk [all_outputs]
set_case_analysis 1 [get_ports scan_en]
source flow/hubli_scc/shift_scan_en.tcl
shift_free_scan_en "shift-gate-check"
