// ============================================================================
// spine_tb_pkg.sv
// Result functions for the partition model and the checker
// ============================================================================

package spine_tb_pkg;

  localparam int CHANNEL_LATENCY = 100;
  localparam int VECTOR_LATENCY  = 30;

  // Stand-in for R, mixing both halves and the tone
  function automatic logic [255:0] r_word(input logic [255:0] half0, input logic [255:0] half1,
                                          input logic [10:0] tone);
    return half0 ^ {half1[127:0], half1[255:128]} ^ {16{5'd0, tone}};
  endfunction

  function automatic logic [4:0] r_order(input logic [10:0] tone);
    return 5'((32'(tone) * 7) % 24);
  endfunction

  // Stand-in for z of one tone
  function automatic logic [127:0] z_word(input logic [127:0] y, input logic [10:0] tone);
    return ~y ^ {8{5'd0, tone}};
  endfunction

endpackage
