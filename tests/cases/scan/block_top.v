// =============================================================================
// block_top.v
// A level holding good.v as a block
// =============================================================================

module scan_level (clk, ring_clk, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input ring_clk;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire top_q0, top_q1, in2_buffered, block_out0, block_out1;

 SDFHx1_ASAP7_75t_R \u_spine.hold_q$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(top_q0));
 SDFHx1_ASAP7_75t_R \u_spine.mode_q$_DFF_P_  (.CLK(clk), .D(top_q0), .SE(scan_en), .SI(top_q0), .QN(top_q1));
 assign scan_out[0] = top_q1;

 BUFx2_ASAP7_75t_R input7 (.A(scan_in[2]), .Y(in2_buffered));
 scan_case u_block (.clk(clk),
    .ring_clk(ring_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .d(1'b0),
    .scan_in({in2_buffered,
    scan_in[1]}),
    .scan_out({block_out1,
    block_out0}));
 BUFx2_ASAP7_75t_R output3 (.A(block_out0), .Y(scan_out[1]));
 assign scan_out[2] = block_out1;
endmodule
