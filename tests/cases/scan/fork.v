// =============================================================================
// fork.v
// One flop output feeding two scan inputs
// =============================================================================

module scan_case (clk, ring_clk, scan_en, test_mode, d, scan_in, scan_out);
 input clk;
 input ring_clk;
 input scan_en;
 input test_mode;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0, q1, q1_buffered, q2, q3;
 wire gated_clock, ring_clock, in1_inverted;
 wire q4, q5, q5_inverted, q5_restored, locked, q6, q7;

 ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(d), .SE(test_mode), .GCLK(gated_clock));
 BUFx2_ASAP7_75t_R u_ring_clock (.A(ring_clk), .Y(ring_clock));

 SDFHx1_ASAP7_75t_R \u_alpha.state_q[0]$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_L \u_alpha.state_q[1]$_DFF_P_  (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(q1), .Y(q1_buffered));
 SDFHx1_ASAP7_75t_SL \u_beta.count_q$_DFF_P_  (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1_buffered), .QN(q2));
 SDFHx2_ASAP7_75t_R \u_beta.u_inner.flag_q$_DFF_P_  (.CLK(clk), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
 assign scan_out[0] = q3;

 INVx1_ASAP7_75t_R u_in1 (.A(scan_in[1]), .Y(in1_inverted));
 SDFHx1_ASAP7_75t_R \u_gamma.data_q[0]$_DFF_P_  (.CLK(gated_clock), .D(d), .SE(scan_en), .SI(q0), .QN(q4));
 SDFHx1_ASAP7_75t_R \u_gamma.data_q[1]$_DFF_P_  (.CLK(gated_clock), .D(q4), .SE(scan_en), .SI(q4), .QN(q5));
 INVx1_ASAP7_75t_R u_pair0 (.A(q5), .Y(q5_inverted));
 CKINVDCx16_ASAP7_75t_R u_pair1 (.A(q5_inverted), .Y(q5_restored));
 DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(clk), .D(q5_restored), .Q(locked));
 SDFHx1_ASAP7_75t_R \u_sync.stage_first$_DFF_P_  (.CLK(ring_clock), .D(q5), .SE(scan_en), .SI(locked), .QN(q6));
 SDFHx1_ASAP7_75t_R \u_sync.stage_last$_DFF_P_  (.CLK(ring_clock), .D(q6), .SE(scan_en), .SI(q6), .QN(q7));
 assign scan_out[1] = q7;
endmodule
