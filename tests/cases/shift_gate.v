// One register behind a clock gate and one beside it, for the check that a
// shift session frees scan_en (flow/hubli_scc/shift_scan_en.tcl)
module shift_gate (input clk, input scan_en, input en, input d, output q_gated, output q_free);
    wire gclk;
    ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk));
    DFFHQNx1_ASAP7_75t_R u_gated (.CLK(gclk), .D(d), .QN(q_gated));
    DFFHQNx1_ASAP7_75t_R u_free (.CLK(clk), .D(d), .QN(q_free));
endmodule
