// The same two registers with a buffer in the gate's place: the check that a
// shift session frees scan_en (flow/hubli_scc/shift_scan_en.tcl)
module shift_no_gate (input clk, input scan_en, input en, input d, output q_gated, output q_free);
    wire gclk;
    BUFx2_ASAP7_75t_R u_gate (.A(clk), .Y(gclk));
    DFFHQNx1_ASAP7_75t_R u_gated (.CLK(gclk), .D(d), .QN(q_gated));
    DFFHQNx1_ASAP7_75t_R u_free (.CLK(clk), .D(d), .QN(q_free));
endmodule
