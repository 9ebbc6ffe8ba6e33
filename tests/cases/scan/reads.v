// =============================================================================
// reads.v
// Two macros, a bank select and capture flops on one chain
// =============================================================================

module read_case (clk, scan_en, d, scan_in, scan_out);
 input clk;
 input scan_en;
 input d;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire low_0, low_1, high_0, high_1, high_1_buffered;
 wire flag_0_n, flag_1_n, flag_0, flag_1, selected;
 wire word_n, word_restored, waiting_n, tone_n, capture_0_n, capture_1_n;

 fakeram_256x128 \u_store.g_bank[0].g_slice[0].u_sram.u_macro  (.rd_out({high_0, low_0}), .clk(clk), .ce_in(d));
 fakeram_256x128 \u_store.g_bank[1].g_slice[0].u_sram.u_macro  (.rd_out({high_1, low_1}), .clk(clk), .ce_in(d));

 SDFHx1_ASAP7_75t_R \u_store.read_bank_data[0]$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(flag_0_n));
 INVx1_ASAP7_75t_R u_flag_0 (.A(flag_0_n), .Y(flag_0));
 SDFHx1_ASAP7_75t_R \u_store.read_bank_data[1]$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(flag_0_n), .QN(flag_1_n));
 INVx1_ASAP7_75t_R u_flag_1 (.A(flag_1_n), .Y(flag_1));
 AO22x1_ASAP7_75t_R u_select (.A1(low_0), .A2(flag_0), .B1(low_1), .B2(flag_1), .Y(selected));
 SDFHx1_ASAP7_75t_R \u_data.g_rotation[0].word_q[0]$_DFF_P_  (.CLK(clk), .D(selected), .SE(scan_en), .SI(flag_1_n), .QN(word_n));
 INVx1_ASAP7_75t_R u_chain (.A(word_n), .Y(word_restored));
 SDFHx1_ASAP7_75t_R \u_data.waiting$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(word_restored), .QN(waiting_n));
 SDFHx1_ASAP7_75t_R \u_data.waiting_tone[0]$_DFFE_PP_  (.CLK(clk), .D(d), .SE(scan_en), .SI(waiting_n), .QN(tone_n));
 SDFHx1_ASAP7_75t_R \u_store.g_bank[0].g_slice[0].u_sram.capture[1]$_DFF_P_  (.CLK(clk), .D(high_0), .SE(scan_en), .SI(tone_n), .QN(capture_0_n));
 BUFx2_ASAP7_75t_R u_high_1 (.A(high_1), .Y(high_1_buffered));
 SDFHx1_ASAP7_75t_R \u_store.g_bank[1].g_slice[0].u_sram.capture[1]$_DFF_P_  (.CLK(clk), .D(high_1_buffered), .SE(scan_en), .SI(capture_0_n), .QN(capture_1_n));
 assign scan_out[0] = capture_1_n;
endmodule
